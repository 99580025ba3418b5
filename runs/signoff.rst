Whole sign-off of the base revision
===================================

``signoff run signoff/rmsc.toml -j 8 --record`` in a clean clone of commit ``9694820``, on the
routed block of run ``pnr`` (the layout of commit ``3a75e46``; the RTL, constraints and flow are
the same at ``9694820``). The run took about 14 minutes and ended in SIGNOFF PASS. The design is
flat, so this run is also its flat timing. Both modes (``func``, ``shift``) were timed at SS, TT
and FF with extracted parasitics. Power and IR drop come from the workload run at SS with the
limits' macro powers, fed at the block's M8 supply pins.

The first whole run on the same layout (at commit ``d2d56bf``) failed on three kinds of item:
the structure check listed the interface's unused pixel bits and APB byte address bits as
constant outputs and unread inputs, the crossing entry for the reset pins in ``shift`` mode
matched nothing (that mode is not searched), and every other check failed only on its own stale
row in the pending list. The allowed items got their reasons, the shift-mode entry went, and the
pending list was emptied.

Lines of the report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  placement    4 of 4 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  electrical   13 of 13 items passed, 141 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  macros       11 of 11 items passed, 181 s
    PASS  crossings    7 of 7 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  routing      5 of 5 items passed, 345 s
    PASS  constrained  19 of 19 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 346 s
    PASS  exceptions   3 of 3 items passed, 346 s
    PASS  sdc          21 of 21 items passed, 346 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  bench        15 of 15 items passed, 531 s
    PASS  gatesim      22 of 22 items passed, 575 s
    PASS  power        4 of 4 items passed, 628 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  drc          3 of 3 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 820 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (``func``)
     - +60.4 / +261.8 / +306.9 ps
   * - hold slack, SS / TT / FF (``func``)
     - +20.5 / +13.2 / +8.3 ps
   * - setup slack at SS in ``shift``
     - +6.87 ns
   * - clock latency, skew, port skew, clock-pin slew at TT
     - 243 ps, 32.3 ps, 10.3 ps, 21.6 ps
   * - placed cells, cell area
     - 43,377, 7,549 um2
   * - die and core area (bounding box)
     - 32,268 um2, 28,946 um2
   * - power at SS on the workload (macros 53.0 mW of it)
     - 75.2 mW
   * - static IR drop, worst rail
     - 1.04% (6.5 mV)
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - coverage, lines and branches
     - 99.48%, 99.48%
   * - mutants caught, all and control
     - 96.7%, 95.0%

Paths through the SRAMs rest on their typical-only views and are estimates, and so are the
macros' share of power and the IR drop.
