Low-power level of release 1.3 (layout runs)
============================================

Level ``rmsc_lp`` is the 1.2 RTL with each SRAM's clock behind a clock gate of its own
(``eco/rtl_lp``), synthesized again (39,922 cells, 1,773 clock gates) and laid out from the
netlist in the final's outline, pins and macro places with the final's settings
(``flow/lp/config.mk`` includes ``flow/final/config.mk``). Only the steps around the clock tree
are its own: ``flow/lp/cts.tcl`` keeps each SRAM pin on its gate and ``flow/lp/cts_done.tcl``
hangs the gate early. Every run below went from the netlist to the routed block with ``make eco
LEVEL=rmsc_lp`` in about four minutes, and the result is the same on four and eight threads
(the DEFs compare equal).

SRAM clocks through the gates
-----------------------------

The gate adds its delay between the tree and the SRAM pin, so the gate's clock input is hung on
the free tree ahead of the point where the final hung the pin. The tree stage measures each try
on placement estimates at FF and keeps the net and buffer that come nearest the aim without
falling short. These variants were read at the tree stage only:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Branch from the tree to the gate
     - Result at the tree stage (FF, ahead of the input registers)
   * - one BUFx12f beside the tree's pin, aim 45 ps
     - 39.3 to 58.7 ps; banks 1 and 3, in the north-west corner and farthest from the root,
       reach 39.3 and 43.2 ps even from the root net
   * - a chain of BUFx12f, one every 60 um
     - later, not earlier: bank 1 22.0 ps from ``clknet_1_0_0_clk`` (123 um, 3 buffers) against
       33.8 ps with one buffer. Each stage costs more than the wire it saves.
   * - BUFx12f, BUFx16f or BUFx24 tried on each net
     - BUFx24 loads the tree net and comes out later; banks 1 and 3 unchanged
   * - a bare wire allowed as well
     - all nine at 45.2 ps or more, but three bare wires on ``clknet_1_0_0_clk`` slowed the
       registers below it: clk skew 52.9 ps at SS and port registers up to 27.5 ps from the
       mean, against 34.4 and 15.6 ps on the final. Dropped, and a guard against a net made
       more than 2 ps later left banks 1 and 3 at 28.6 and 32.8 ps.
   * - BUFx12f or BUFx16f, aim 45 ps
     - after the tree's repair 44.0 to 53.0 ps: repair and legalization moved the advance by
       -2.2 to +12.6 ps from the hang-time figure
   * - BUFx12f or BUFx16f, aim 48 ps (kept)
     - after repair, routing and the ECO round 46.7 to 66.9 ps (run ``lp_2``)

The routed block of ``lp_2`` beside the 1.1 final's, from ``make sram-clocks LEVEL=rmsc_lp``
and ``make sram-clocks LEVEL=rmsc_final SRAM_GATES=0`` on the flow's extraction. Advance is the
mean clock arrival of the SRAM's input registers less the SRAM pin's; enable and read are the
worst setup slack at SS into the gate's ``ENA`` and through the SRAM's read data.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - SRAM
     - final, SS
     - final, FF
     - ``rmsc_lp``, SS
     - ``rmsc_lp``, FF
     - enable slack
     - read slack, final
     - read slack, ``rmsc_lp``
   * - bank 0
     - 70.0
     - 37.6
     - 77.5
     - 46.7
     - 599.6
     - 700.8
     - 694.3
   * - bank 1
     - 75.7
     - 40.0
     - 95.6
     - 53.7
     - 535.2
     - 685.4
     - 707.3
   * - bank 2
     - 108.3
     - 59.4
     - 78.4
     - 47.2
     - 587.6
     - 734.9
     - 701.8
   * - bank 3
     - 75.5
     - 40.1
     - 96.9
     - 54.0
     - 521.0
     - 686.4
     - 704.7
   * - bank 4
     - 92.3
     - 51.3
     - 87.3
     - 54.0
     - 590.8
     - 706.1
     - 708.2
   * - bank 5
     - 107.1
     - 56.2
     - 118.3
     - 66.9
     - 492.0
     - 727.8
     - 726.1
   * - bank 6
     - 90.3
     - 50.0
     - 83.2
     - 51.1
     - 584.5
     - 706.2
     - 703.9
   * - bank 7
     - 107.3
     - 56.8
     - 115.9
     - 64.2
     - 488.2
     - 730.3
     - 724.0
   * - direction
     - 37.1
     - 19.9
     - 105.0
     - 60.8
     - 541.1
     - 633.1
     - 719.7

All figures in ps. Hold buffers before SRAM input pins fell from 1,084 on the final to 255. The
final's direction SRAM, at 19.9 ps, is under the 37 ps that the new level's check asks; the
final is held to its release and its hold is met by those buffers. The channels hold 1,668 um2
of cells in 2,688 um2, 62.0% against their 70% budget (the final: 66.7%), from ``make
units-picture LEVEL=rmsc_lp``. The mean clock arrival at the port registers, from ``make
figures``, is +5.9 ps at SS and +4.5 ps at FF for ``clk`` and -4.2 and -2.8 ps for ``pclk``
against the base's routed block (262.9 and 159.6 ps, 142.7 and 81.5 ps), inside the 10 ps
allowed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Change
     - Result
   * - ``lp_1``
     - SRAM gates only (``707ec2a``)
     - Routed with no marker. SRAM pins 48.5 to 69.3 ps ahead at FF, 2,429 hold buffers, 613
       of them before SRAM inputs (the final: 1,084). Sign-off ``--only
       power,slack,clocks,electrical``: 55.857 mW, setup 57.4 ps, hold 1.4 ps; ``electrical``
       failed on ``scan_in[15]``, which reached a scan flop with no buffer.
   * - ``lp_2``
     - clock gates of one enable merged by place, a buffer at every input port that met logic
       straight (``e035294``)
     - Routed with no marker. 52.822 mW; one hold miss of 6.9 ps at FF from
       ``s_axis_tdata[23]``, which the ECO round mended (49 cells). After it slack and
       ``electrical`` pass (setup 82.5 ps, hold 9.3 ps). SRAM pins 46.7 to 66.9 ps ahead at FF,
       2,810 hold buffers, 255 before SRAM inputs. This is the level's layout.

The merge
~~~~~~~~~

Synthesis gives an enable one gate for every few registers: 1,764 gates for 228 enables, one
enable with 186 gates. Every gate's clock pin, and the free tree that reaches all 1,773 of them,
toggle in every cycle. In ``lp_1`` the free tree (333 buffers) drew 3.69 mW and the gates 1.56
mW, while the flip-flops behind the gates drew 7.97 mW. The pre-tree step now merges the gates of
one enable and one clock that stand in the same 25 um square, up to 48 registers to a gate, and
moves each gate to the middle of its registers, so the tree builder puts a small tree below it.
The square keeps a merged gate's registers close, so the tree below it stays short and its skew
against the free branches small. Both numbers were chosen once and not swept.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - Group (sign-off power, mW)
     - ``lp_1``
     - ``lp_2``
     - saving
   * - clock buffers of the free tree
     - 3.687
     - 1.946
     - 1.741
   * - clock gates (1,773 and 525)
     - 1.559
     - 0.455
     - 1.104
   * - clock buffers below a gate
     - 2.359
     - 2.082
     - 0.277
   * - flip-flops on the free tree
     - 1.398
     - 1.404
     - -0.006
   * - flip-flops behind a gate
     - 7.967
     - 8.061
     - -0.094
   * - logic and physical cells
     - 6.747
     - 6.735
     - 0.012
   * - SRAMs with the fixed figure
     - 32.140
     - 32.140
     - 0
   * - total
     - 55.857
     - 52.822
     - 3.035

The cost is skew below the merged gates: hold buffers before register data pins rose from
1,091 to 2,111, which the logic row shows only as a wash. The clk tree's skew at the tree stage
was 36.7 ps at SS and 26.2 ps at FF, and the port registers stayed within 16.9 ps of the mean.

Ideas not tried
~~~~~~~~~~~~~~~

The merge met the goal with 2.2 mW to spare, so these stayed untried: SLVT cells back to LVT by
slack (at most their 0.146 mW of leakage), sizing down where slack allows, a gate for the 1,040
flip-flops on the free tree (1.40 mW, most of them the window's and the line control's registers
that load in every cycle), and registers loaded in every cycle whose value rarely changes.

Checks of the level
-------------------

Besides the sign-off, every own check of ``make signoff-level`` was run on ``lp_2`` one by one:
cell mix (44,804 cells, SLVT 6.2%), scan shift (16 chains of 364 to 852 flops, 12,652 flops),
floorplan 12 of 12 (46.4% utilization against the final's target of 48% +/- 3%), macro check 9
of 9, spares (549 cells) and decap by region (10.40, 1.00 and 0.03 pF), ``make sram-clocks``
and its two bad cases, the views and their bad cases, and the four-state runs of the 50 bench
runs in their 1.2 parts, 50 of 50 (18,067 s of runs, the longest 883 s with four at a time).
``make signoff-level LEVEL=rmsc_lp`` at ``9a3a689`` in the working build then ran them all in one:
SIGNOFF PASS with 30 checks, ``record`` 17 of 17 (the figures of ``lp_2`` repeated), and ``OWN
CHECKS PASS (rmsc_lp)``, the four-state runs 50 of 50 in 16,596 s of runs (the longest 827 s, six
at a time). ``make signoff`` with all four levels from a clean clone has not run yet; it is the
release run's.

The sign-off of ``lp_2`` (``signoff run signoff/rmsc_lp.toml --record``, notes left out)::

    signoff 1.6d: rmsc_lp (block, asap7); logs in /var/cache/rmsc-build/signoff/rmsc_lp
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    4 of 4 items passed, 149 s
    PASS  frozen       3 of 3 items passed, 156 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  crossings    7 of 7 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 377 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  corners      11 of 11 items passed, 380 s
    PASS  rtl          6 of 6 items passed, 534 s
    PASS  macros       11 of 11 items passed, 646 s
    PASS  constrained  19 of 19 items passed, 945 s
    PASS  clocks       16 of 16 items passed, 945 s
    PASS  exceptions   3 of 3 items passed, 945 s
    PASS  sdc          21 of 21 items passed, 945 s
    PASS  power        4 of 4 items passed, 960 s
    PASS  coverage     3 of 3 items passed, 1053 s
    PASS  routing      5 of 5 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1105 s
    PASS  bench        16 of 16 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2138 s
    PASS  gatesim      24 of 24 items passed, 2189 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_cycle=1.9977 bench_cycles=18894 synth_cells=39922 die_area_um2=33774 core_area_um2=30448 cell_area_um2=7962.2 wire_length_um=3.4636e+05 power_mw=52.82 period_ns=0.943 setup_slack_ns=0.082531 hold_slack_ns=0.009264 timed_endpoints=53932 exceptions=18 excepted_endpoints=1384 max_delays_ns=15.943
    SIGNOFF PASS rmsc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
