Placement: outline from the measured area
=========================================

The first placement of the real netlist (``pnr_lead1``, commit ``5db92f5``) stopped at the
floorplan on the flow's own endpoint check::

    FLOW CHECK FAILED: 4 unconstrained endpoints
      u_rst_apb.meta$_DFF_P_/D
      u_rst_core.meta$_DFF_P_/D

Both reset pins carried only ``set_max_delay`` and ``set_false_path -hold``, and with no
arrival at the pin the bound was not timed. Each reset pin now has a zero input delay on its own
clock, which gives it an arrival; it stays an asynchronous input for the sign-off because of its
maximum delay. A trial on the outline derived from the specification's 6,000 um2 also stopped
in global placement at 126.5% of the rows, because the real netlist after the scan swap held
7,484 um2 of cells.

With the clock-gated netlists the outline was derived from an estimate of 7,400 um2 and both
term counts were placed (``pnr_g8``, ``pnr_g10``). ``GRAD_TERMS`` = 10 was chosen from those
counts (synthesis record), and the outline was derived again from the measured 6,978 um2
(``pnr_g10b``).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline from
     - Placed cells
     - Utilization
     - Middle / channels / north
     - WNS (ps)
     - Hold (ps)
     - Overflow
   * - ``pnr_g8``
     - 7,400 um2 estimate
     - 35,771
     - 40.1% (fails 44 +/- 3)
     - 44.3% / 32.7% / 41.7%
     - +100.6
     - -18.6
     - 1 track
   * - ``pnr_g10``
     - 7,400 um2 estimate
     - 37,178
     - 41.5%
     - 45.9% / 33.6% / 43.1%
     - +96.6
     - -18.6
     - 3 tracks
   * - ``pnr_g10b``
     - 6,978 um2 (``pnr_g10``)
     - 37,412
     - 44.0%
     - 48.9% / 36.0% / 45.5%
     - +94.4
     - -18.6
     - 0

In ``pnr_g10b`` the worst setup paths are the gradient unit's first adder stage
(``u_gradient.g_pixel[1].g_direction[4].pair_sum_s1[0][9]``, +94 ps) with ideal clocks. The hold
figure is at the fast corner before the clock tree and before hold repair. The floorplan check
passed all 11 of its items. The scan chains were stitched from the next run on (``pnr_scan1``,
16 chains of 352 to 739 flops, shift simulation passing).
