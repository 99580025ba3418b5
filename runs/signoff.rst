Whole sign-off of the base revision
===================================

``signoff run signoff/rmsc.toml -j 8 --record`` in a clean clone of commit ``e9610b7``, on the
routed and ECO-mended block of run ``pnr`` with the outline frozen from the routed area. The run
took about 14 minutes and ended in SIGNOFF PASS. The design is flat, so this run is also its flat
timing. Both modes (``func``, ``shift``) were timed at SS, TT and FF with extracted parasitics.
Power and IR drop come from the workload run at SS with the limits' macro powers, fed at the
block's M8 supply pins. ``runs/signoff.csv`` holds its figures.

Earlier whole runs, on the narrower outline sized from the first placement (layout of commit
``3a75e46``):

- at ``d2d56bf``: failed on three kinds of item. The structure check listed the interface's
  unused pixel bits and APB byte address bits as constant outputs and unread inputs, the
  crossing entry for the reset pins in ``shift`` mode matched nothing (that mode is not
  searched), and every other check failed only on its own stale row in the pending list. The
  allowed items got their reasons, the shift-mode entry went, and the pending list was emptied.
- at ``9694820``: SIGNOFF PASS (28 checks) with setup +60.4 ps at SS, hold +8.3 ps at FF, IR drop
  1.04%; ``make signoff`` from a clean clone of ``287bb88`` repeated it (record check passing),
  and only the project's floorplan check failed, on the routed utilization of 47.6%
  (``make-signoff.rst``). That led to the outline at RTL freeze (``freeze.rst``).

Lines of the report of the signed-off run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  electrical   13 of 13 items passed, 144 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  corners      11 of 11 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  macros       11 of 11 items passed, 314 s
    PASS  crossings    7 of 7 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  rtl          6 of 6 items passed, 372 s
    PASS  bench        15 of 15 items passed, 407 s
    PASS  constrained  19 of 19 items passed, 476 s
    PASS  exceptions   3 of 3 items passed, 476 s
    PASS  clocks       16 of 16 items passed, 476 s
    PASS  sdc          21 of 21 items passed, 476 s
    PASS  power        4 of 4 items passed, 536 s
    PASS  routing      5 of 5 items passed, 560 s
    PASS  gatesim      22 of 22 items passed, 673 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 831 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_cycle=1.9977 bench_cycles=18899 synth_cells=35237 die_area_um2=33774 core_area_um2=30448 cell_area_um2=7537.5 wire_length_um=3.43e+05 power_mw=75.391 period_ns=0.943 setup_slack_ns=0.057094 hold_slack_ns=0.008766 timed_endpoints=49620 exceptions=18 excepted_endpoints=1344 max_delays_ns=15.943
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (``func``)
     - +57.1 / +291.8 / +328.8 ps
   * - hold slack, SS / TT / FF (``func``)
     - +23.4 / +14.8 / +8.8 ps
   * - setup slack at SS in ``shift``
     - +6.83 ns
   * - clock latency, skew, port skew, clock-pin slew at TT
     - 268 ps, 29.2 ps, 11.0 ps, 26.1 ps
   * - placed cells, cell area
     - 42,992, 7,537 um2
   * - die (bounding box) and core area
     - 33,774 um2, 30,448 um2
   * - power at SS on the workload (macros 53.0 mW of it)
     - 75.4 mW
   * - static IR drop, worst rail
     - 2.00% (12.6 mV)
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - coverage, lines and branches
     - 99.48%, 99.48%
   * - mutants caught, all and control
     - 96.7%, 95.0%

Paths through the SRAMs rest on their typical-only views and are estimates, and so are the
macros' share of power and the IR drop.

Release bars
------------

``signoff run signoff/rmsc.toml -j 8 --release`` in a clean clone of commit ``cd1d53f`` on the
same layout, with nothing open::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision
--------------

First whole run of ``signoff/rmsc_final.toml``, on run ``pnr_final`` as first routed::

    FAIL  electrical  fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  equiv       fail registers: 43 of 12589 registers' next states differ from the synthesised netlist
    FAIL  gatesim     12 of 24 items passed
    ERROR mutants     run test=narrow,final_thresholds,... does not pass on the RTL: final_base case does not fit its scenario
    SIGNOFF FAIL rmsc_final (not signed off): 22 passed; failed: mutants, gatesim, equiv, rtl, power, ir, electrical, record

The equivalence and gate-level failures came from the re-ordering of the scan chains after the
clock tree, which moved a port buffer that also drove logic (``final_flow.rst``); the mutant error
from a bench case that was still being written. After the fix of the flow and the bench, the run
at commit ``ba8b0af`` with ``--record``::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rmsc_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +72.6 ps at SS, hold +19.5 ps at SS and +8.5 ps at FF, shift setup +6.92 ns,
clock skew 50.5 ps, port skew 17.8 ps, clock slew 40.0 ps, IR drop 0.72%, power 76.7 mW, 47,382
placed cells (8,381 um2), 0 router violations and DRC markers, coverage 99.5% and 99.6%, mutants
96.7% and 90.0%, throughput 1.9977 pixels per cycle.
