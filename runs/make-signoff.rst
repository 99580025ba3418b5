make signoff from a clean clone
===============================

``make signoff`` rebuilds the block from a fresh clone (build folder inside the clone, nothing
reused): synthesis, the flow from floorplan to GDS, the ECO stage, the whole sign-off, then the
project's own checks on the final layout.

Final run, clone of commit ``e72b17d``, ``CORES=6``, about 20 minutes. The rebuilt block matched
the recorded figures, so the record check passed too::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CELL MIX PASS: 35237 standard cells, SLVT 5.5%          (synthesized netlist)
    CELL MIX PASS: 42992 standard cells, SLVT 7.8%          (final netlist)
    SCAN SHIFT PASS: 16 chains, 11049 flops, simulation 3 s, 3 s in all
    12 passed, 0 failed                                      (floorplan check on the final DEF)
    OWN CHECKS PASS

Earlier run, clone of commit ``287bb88``, on the outline sized from the first placement: the
sign-off passed, but the floorplan check failed on the final DEF::

    FAIL utilization: 7549 um2 of cells over 15855 um2 of the core less macros = 47.6%, target 44% +/- 3%
    FAIL density north: 1013 um2 of cells in 1980 um2 = 51.2%, budget 50%

That led to the outline at RTL freeze (``freeze.rst``).
