Final revision: layout in the base's floorplan
==============================================

The final revision (level ``rmsc_final``) is laid out with the base's floorplan script and
parameters, so its outline, pins and macros come out as the base's, and with its own settings in
flow/final/config.mk. The netlist is the synthesis of the base RTL with the two patches of
eco/rtl: 39,954 cells and 12,589 registers against the base's 35,246 and 11,049. Runs named
``pd_*`` were trial runs with the same settings files at the time; ``pnr_final`` is the run of
the committed settings.

Bank fences
-----------

With per-bank write words, only eight narrow streams cross the macro wall, and the bank logic can
stand in its channels. Each bank's cells were fenced into a strip of its channel half beside its
SRAM; the strip's width and how long the fences hold were the two choices. A channel row has 110
sites (5.94 um), so a bank's half holds 55 sites over 311 rows, 249 um2. The patched bank takes
197 um2 at placement (908 cells, 430 of them named registers), against 126 um2 in the base.
Figures are at the end of global routing where it ran, else at the end of the clock-tree stage
(marked).

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - Overflow at global route
     - Setup SS / hold SS / hold FF (ps)
     - Hold buffers
   * - ``pd_fin_nofence``
     - none
     - 8 gcell edges (flow stops)
     - +54.3 / +24.6 / +10.0
     - 2,425
   * - ``pd_fin_f40``
     - 40 sites, four rows in and one free, kept
     - stopped in global placement: GPL-0301, 136 um2 of rows for 197 um2 of bank
     - 
     - 
   * - ``pd_fin_f55``
     - 55 sites, every row, kept through the tree and repair
     - 58,951 tracks on 40,306 gcell edges (GRT-0116)
     - +50.6 / -60.5 / -42.4, 1,193 endpoints (tree stage)
     - 1,100 (tree stage)
   * - ``pd_fin_f55j``
     - 55 sites, kept, the tree's new buffers joining each bank's group
     - stopped at the clock tree: DPL-0036, 27,520 sites short
     - 
     - 
   * - ``pd_fin_f55p``
     - 55 sites through global and detailed placement, released before the tree
     - 0
     - +75.1 / +22.2 / +10.0
     - 2,551

Without fences the placer pulled bank logic out of the channels (banks 6 and 7 kept only 36 and 60
of their 422 named cells there), and global routing ran one track short at seven gcell edges of six
tracks along both sides of the fourth column's north SRAM, where bank 7's wires cross it, and at
one of 19 tracks at its north-east corner. A strip narrower than the half, or with free rows, does
not hold the bank. Kept through the clock tree, full strips left the tree builder no room beside
the banks' registers: it put their clock buffers east of the wall, the tree's wire grew from 24,665
um to 169,738 um and its latency from 252 to 278 ps to 374 to 405 ps, and 2,010 of the 3,489 nets
at overfull gcell edges were clock nets, nearly all of them over the macros. Hold repair then gave
up with 1,193 endpoints failing at FF. Letting those buffers join the groups overfilled the strips.
Released before the tree, the fences place the capture, assembly and staging registers in the
channels (every named cell of every bank stays there through global routing,
``doc/units_rmsc_final.png``), and the tree and repair put their cells in the room left between
them. The settings keep that last form, with M6 at the platform's quarter reserve. No row of a
channel is left free of bank cells, so the spare cells all go to the middle, and the channels'
density (67.9% routed) is over the base's budget of 50%; the final's budget for them is 70%.

Run ``pnr_final``
-----------------

The first run of the committed settings routed clean, but the sign-off's equivalence check failed::

    FAIL  equiv  fail registers: 43 of 12589 registers' next states differ from the synthesised netlist:
          u_cdc.cfg_fetched[33], u_direction.adjusted_s5[1][7][6], ...
    FAIL  electrical  fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], ...

The equivalence of the placed DEF passed and that of the clock-tree DEF failed, so the cause lay
in the clock-tree stage. Ahead of the tree, each output port gets a buffer on its whole net, and a
chain's last flop drives logic as well as ``scan_out``. The buffer then drove that logic too, and
the re-ordering of the chains after the tree moved the buffer's input to the new last flop
(``u_regs.committed_pd_tile[255]`` took over the net of ``committed_dir_margin[6]``). The chains
now leave the shared buffer with its logic and give each ``scan_out`` a buffer of its own. In the
same change a root buffer is kept only where it brings the port registers' clock nearer the
base's arrival, and scan flops stay LVT (timing-driven placement had made 260 of them SLVT).

The second run routed with no overflow and no router violation. The ECO stage mended one hold
miss at FF (-1.9 ps, 25 cells) and left::

    slow setup worst slack 69.3 ps, slow hold 20.4 ps, fast hold 9.2 ps
    placed cells 47382 (no taps, fill or decap), area 8381.1 um2, SLVT 5.9%

Figures against the base
------------------------

From ``make figures`` on each routed block and the flow's clock reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``pnr``)
     - Final (``pnr_final``)
   * - placed cells, area
     - 42,992, 7,549 um2
     - 47,382, 8,381 um2
   * - utilization, floorplan check
     - 43.9%
     - 48.8%
   * - channels / middle / north density
     - 37.5% / 47.7% / 47.0%
     - 67.9% / 48.8% / 43.2%
   * - hold buffers (SRAM inputs, scan links, register data, logic)
     - 4,049 (572, 2,886, 585, 6)
     - 3,074 (1,528, 657, 888, 1)
   * - scan links between flops on different leaf clock nets
     - 6,422 of 11,033
     - 1,861 of 12,573 (6,914 as stitched at placement)
   * - clk skew and clock pin slew at SS (routed)
     - 28.8 ps, 38.7 ps
     - 49.8 ps, 63.2 ps
   * - SRAM clock advance at FF, smallest to largest
     - 19.3 to 46.9 ps
     - 13.1 to 42.1 ps
   * - clk port registers' mean arrival, SS / FF
     - 262.9 / 159.6 ps
     - 280.0 / 166.8 ps
   * - pclk port registers' mean arrival, SS / FF
     - 142.7 / 81.5 ps
     - 142.2 / 81.8 ps

Re-ordering the chains by leaf clock net cut the links across clock nets by 73%, and the hold
buffers on scan links from 2,886 to 657. The SRAM hold buffers rose from 572 to 1,528: the banks'
input registers now stand in the channels, next to the macro pins, with less wire to give delay.

What is open
------------

- The clk port registers arrive 17.1 ps later than the base's at SS and 7.2 ps at FF, against a
  goal of 10 ps. The root-buffer hook compares at the clock-tree stage on placement estimates,
  where the final was 8.6 ps early and took no buffer; from the tree to the routed block the
  base's arrival fell by 17 ps and the final's rose by 8 ps. A hook that can also take insertion
  delay out was not written. The two Liberty models show the shift (``make views-compare``).
- The final's tree is wider in skew (49.8 ps) and slew (63.2 ps) than the base's at SS; both are
  inside the sign-off's limits in the run below, but the cause was not looked into.
- The line banks' second staging entry is reached only by widths whose pair count is one more than
  a multiple of six, which no bench run uses (runs of the RTL author's own harness at widths 74 to
  110 pass).
