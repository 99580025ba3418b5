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

Port clock arrival against the base
-----------------------------------

The design review's finding F5 holds the mean ``clk`` arrival at the 81 registers on the
functional ports within 10 ps of the base's at SS and at FF, so that the ISP top's port timing
does not move between revisions. Run ``f5_ref`` rebuilt ``pnr_final`` from the same settings and
came out with the same figures (280.0 / 166.8 ps, 3,074 hold buffers, the same slacks), so the
trees were read on it and on the base's run ``pnr``.

Three things put the final late:

- Its tree is one level shallower than the base's (seven stages of buffers and gates from its
  first buffer to the deepest register, against eight), so without root delay its port
  registers arrive 18.3 ps (SS) and 11.7 ps (FF) before the base's, on global-route estimates at
  the tree stage. The port registers' own branches are alike
  in both trees: 17 and 21 leaf nets of 3 to 19 sinks, none of them in the channels.
- The root-buffer hook judged on placement estimates, which price the trunks of the two trees
  differently. From the tree stage to the routed block the base's port registers fell by 17.4 ps
  at SS and the final's by 10.7 ps, nearly all of it on the trunk wires above the leaves.
  Global-route estimates taken at the tree stage put the final 16.1 ps (SS) and 8.0 ps (FF) after
  the base, where routing put it 17.1 and 7.2 ps after.
- The hook kept a buffer that it meant to take out. A second BUFx4f took the final from 273.9 to
  290.3 ps, and the resizer refused to remove it because it sits on the clock port (RSZ-0097 in
  the tree stage's log). The hook did not look again, so ``pnr_final`` (as rebuilt in ``f5_ref``)
  carries two BUFx4f at the root where its log reports one.

The hook now routes the block globally at the tree stage (about a second a route, a minute for
all the trials) and judges on those estimates, against the base's figures taken the same way on
run ``pnr`` (clk 279.5 ps at SS and 171.6 ps at FF, pclk 146.7 and 84.3 ps). It tries six
buffer sizes for each of up to two root stages and keeps the chain whose larger error of the two
corners is smallest. A trial buffer is taken out in the database, and the stage stops if the
mean does not come back. From run ``f5_b``::

    clock arrival: clk port registers at 261.2 ps (slow), 159.9 ps (fast) without root delay, against the base's 279.5, 171.6
    clock arrival: clk port registers at 279.5 ps (slow), 171.4 ps (fast) on global-route estimates, against the base's 279.5, 171.6; root delay BUFx12f_ASAP7_75t_L

``pclk`` took no root delay (144.8 / 84.1 ps against 146.7 / 84.3 ps). Run ``f5_a`` stopped at
the tree stage, because the flow clears the routing layers there that the global routing setup
reads; the settings now pass them to the hook.

The latest registers and the widest clock-pin slew of the final are all in the channels, none at
the ports. At SS 341 registers arrive more than 20 ps after the mean, every one a bank register
behind one of the banks' clock gates (ICGx1 and then a BUFx4f). The latest,
``g_bank[3].u_bank.capture[43]``, stands 70 um from the six other registers of its gate, behind
76 um of wire. The worst slew is on an ICGx1 that drives bank 2's ``word[4]`` to ``word[7]``
straight, with the registers on both sides of the wall gap: 35 ps before hold repair, 63.2 ps
routed in ``f5_ref`` and 71.9 ps in ``f5_b``. Hold repair and the legalization after it push the
registers apart in the full channels. The tree stage now sizes a gate that drives its registers
straight up until their clock pins are within 40 ps at SS (the base's worst is 38.7 ps). In run
``f5_e`` three gates became ICGx2 (63.8, 44.7 and 40.1 ps down to 34.6, 25.0 and 22.7 ps at the
tree stage). Runs ``f5_c`` and ``f5_d`` sized the gates before hold repair, found none over the
limit, and routed to the same DEF as ``f5_b``. The late gated groups and the stray register were
left as they are.

Figures of the routed blocks, from ``make figures`` and the flow's clock report (after the ECO
stage for slack and hold buffers), and from ``signoff run ... --only slack,clocks,electrical``
(``--only clocks`` for the base). The sign-off's slack and hold of the base, and every sign-off
figure of ``pnr_final``, are those of their whole runs; ``f5_ref`` was not run through the
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``pnr``)
     - ``pnr_final`` / ``f5_ref``
     - ``f5_b``
     - ``f5_e``
   * - root delay of clk
     - none
     - two BUFx4f
     - BUFx12f
     - BUFx12f
   * - clk port registers' mean arrival, SS / FF, flow
     - 262.9 / 159.6 ps
     - 280.0 / 166.8 ps
     - 261.9 / 157.0 ps
     - 261.6 / 156.8 ps
   * - the same, sign-off
     - 267.7 / 163.3 ps
     - +18.8 / +9.5 ps against the base
     - 268.8 / 163.3 ps (+1.1 / 0.0)
     - 268.8 / 163.2 ps (+1.1 / -0.1)
   * - clk skew at SS, flow / sign-off
     - 28.8 / 29.2 ps
     - 49.8 / 50.5 ps
     - 42.7 / 43.0 ps
     - 45.5 / 48.6 ps
   * - clock-pin slew, flow at SS / sign-off at TT
     - 38.7 / 26.1 ps
     - 63.2 / 40.0 ps
     - 71.9 / 45.4 ps
     - 46.4 / 29.7 ps
   * - port skew, sign-off
     - 11.0 ps
     - 17.8 ps
     - 18.5 ps
     - 18.6 ps
   * - setup at SS, flow / sign-off
     - +52.1 / +57.1 ps
     - +69.3 / +72.6 ps
     - +68.9 / +72.5 ps
     - +69.0 / +72.6 ps
   * - hold at SS and FF, flow
     - +23.3, +9.3 ps
     - +20.4, +9.2 ps
     - +20.1, +9.0 ps
     - +9.5, +1.3 ps
   * - hold at SS and FF, sign-off
     - +23.4, +8.8 ps
     - +19.5, +8.5 ps
     - +19.6, +9.0 ps
     - +10.1, +2.0 ps
   * - hold buffers
     - 4,049
     - 3,074
     - 3,079
     - 3,056

Both candidates meet the 10 ps goal at SS and FF, and pass the slack, clocks and electrical
checks. The worst hold of ``f5_e`` at both corners is the input path from ``s_axis_tdata[19]`` to
``u_axis_in.port_pair[13]``. Routing took about 9 ps from such paths in these runs, after global
routing had repaired them to its 10 ps margin. In ``f5_b`` and ``pnr_final`` one of them then
missed and the ECO round mended them all, while in ``f5_e`` the worst ended at +1.3 ps and the
round, which acts on misses only, left the files alone.

Spare cells in the bank strips, and the committed settings
----------------------------------------------------------

The channels held no spare cells, because the bank strips cover the whole of each channel half
and the spare hook only looked for a free centre. Two of the 72 sets now stand inside each bank's
strip, spread along its SRAM, and join that bank's group while the strips are fenced, so the
legalizer keeps them there. Run ``pnr_final_sp`` (spares only, the tree hook as it was) placed 96
of the 432 spare cells in the channels and routed clean, with the channels at 67.4% against their
budget of 70%.

Run ``pnr_final`` was then made again from the committed settings with both changes (spares in
the strips, and the root-delay hook and clock-gate sizing of the section above). The hook found
the final's clk port registers at 277.1 ps (SS) and 172.0 ps (FF) on global-route estimates,
against the base's 279.5 and 171.6, and added no root buffer. One clock gate was sized to ICGx2.
The sign-off's slack, clocks and electrical checks passed on it (``build/so-final-rel``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.053728 hold_slack_ns=0.008822

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base ``pnr``
     - Final ``pnr_final``, ``ba8b0af``
     - Final ``pnr_final``, ``b6b7bc3``
   * - clk port registers' mean arrival, SS / FF
     - 267.7 / 163.3 ps
     - 286.5 / 172.8 ps
     - 265.5 / 160.9 ps
   * - pclk port registers' mean arrival, SS / FF
     - 143.3 / 81.8 ps
     - 143.0 / 82.4 ps
     - 142.4 / 80.8 ps
   * - clock skew, clock slew, port skew
     - 29.2, 26.1, 11.0 ps
     - 50.5, 40.0, 17.8 ps
     - 36.8, 26.2, 13.2 ps
   * - setup at SS, hold at SS and FF
     - +57.1, +23.4, +8.8 ps
     - +72.6, +19.5, +8.5 ps
     - +53.7, +22.6, +8.8 ps
   * - spare cells in the channels
     - none
     - 0 of 432
     - 96 of 432

The clk port registers now arrive 2.2 ps before the base's at SS and 2.4 ps at FF, inside the
10 ps that the specification allows. Setup at SS is 19 ps smaller than in the first ``pnr_final``
and still 53.7 ps positive. The flow's own figures for this run: 2,627 hold buffers (1,303 before
SRAM inputs, 621 on scan links, 703 before register data), 1,846 of 12,573 scan links across leaf
clock nets, and 47,037 placed cells.

What is open
------------

- The final's skew (36.8 ps by the sign-off in the committed ``pnr_final``) stays wider than the
  base's 29.2 ps, from the bank registers behind the banks' clock gates in the channels.
