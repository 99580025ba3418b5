make signoff from a clean clone
===============================

``make signoff CORES=8`` in a fresh clone of commit ``287bb88`` (build folder inside the clone,
nothing reused): synthesis, the flow from floorplan to GDS, the whole sign-off, then the
project's own checks on the final layout. It took about 17 minutes.

The rebuilt block matched run ``pnr`` figure for figure, and the sign-off's record check, which
compares the run with ``runs/signoff.csv``, passed::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks::

    CELL MIX PASS: 35237 standard cells, SLVT 5.5%          (synthesized netlist)
    CELL MIX PASS: 43377 standard cells, SLVT 7.4%          (final netlist)
    SCAN SHIFT PASS: 16 chains, 11049 flops, simulation 4 s, 4 s in all
    FAIL utilization: 7549 um2 of cells over 15855 um2 of the core less macros = 47.6%, target 44% +/- 3%
    FAIL density north: 1013 um2 of cells in 1980 um2 = 51.2%, budget 50%
    10 passed, 2 failed
    OWN CHECKS OR SIGN-OFF FAILED

So ``make signoff`` exits non-zero, on the two floorplan items that ``signoff/pending`` lists
(see the record of the outline at RTL freeze). Everything else passed.
