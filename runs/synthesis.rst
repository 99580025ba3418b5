Synthesis: the ready path, clock gating and the number of gradient terms
=======================================================================

The first synthesis of the whole RTL (``GRAD_TERMS`` = 8, LVT with SLVT logic, SS) gave 45,505
cells, 10,824 of them flip-flops. Its worst paths came from the ``m_axis_tready`` pin into the
output port registers::

    Endpoint u_axis_out.m_axis_tlast$_DFF_P_/D, slack -96.9489
    Startpoint m_axis_tready, rising edge of clk
      ... OR3x1 (fanout 41) -> OA222x2 -> AND4x1 -> AND5x1 -> AND4x1 ...

Synthesis had folded the pin into the decode of the 32-entry output buffer's read multiplexer.
The output stage now keeps the next beats in two staging registers, so the pin selects between
flip-flop outputs only, and the pointers follow one cycle later from a registered copy of the
pin. The ready paths went to +81 ps.

The netlist still held about 9,600 enable multiplexers (``AO32x1``) in front of the flip-flops.
The requirements ask for clock gating, so synthesis now infers the kit's clock gates from the
register enables: 1,492 gates over 9,861 bits, none keeping a multiplexer. Their test enables
come out tied low and are moved to ``scan_en`` with the scan swap.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Area with macros (um2)
     - Estimate of synthesis
   * - no clock gates, 8 terms
     - 45,580
     - 10,873
     - 18,391.6
     - met by 3 ps
   * - clock gates, 8 terms
     - 33,871
     - 10,873
     - 17,458.6
     - met by 1 ps
   * - clock gates, 10 terms
     - 35,246
     - 11,049
     - 17,662.5
     - missed by 4 ps

Both clock-gated netlists were then placed on one outline (runs ``pnr_g8`` and ``pnr_g10``, see
the placement record): 35,771 and 37,178 placed cells. The specification's rule sets
``GRAD_TERMS`` so that the placed count comes nearest 47,000, which is 10, the top of the accepted
range. The block is about a fifth below the planned cell count, because the clock gates replace
the enable multiplexers that the plan's estimate held.
