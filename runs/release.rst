Release 1.0
===========

The release of both revisions is built and signed off from a fresh clone of the release commit,
with its build folder inside the clone and an empty HOME, by these commands::

    git clone <repository> rel && cd rel
    HOME=<empty folder> make signoff CORES=6
    HOME=<empty folder> signoff run signoff/rmsc.toml --release --out build/rel-rmsc -j 6
    HOME=<empty folder> signoff run signoff/rmsc_final.toml --release --out build/rel-rmsc_final -j 6
    # in a second clone of the same commit
    HOME=<empty folder> CI=true .ci/run

``make signoff`` synthesizes and lays out the base, then runs both levels side by side: the
final's synthesis and layout, the whole sign-off of each level, and the project's own checks (cell
mix, scan shift, floorplan check, macro placement for the final, four-state runs of every case on
the final netlist, the hand-off views and their bad cases), and last the comparison of the two
revisions' views and its bad cases. The two ``--release`` runs went in the same clone once the
sign-off of each level had passed, beside the rest of ``make signoff``; CI went beside them in its
own clone. The machine has 15 cores; these runs shared it and their times are wall times under
that load.

Release run: ``57c8003``
------------------------

Release 1.0 is commit ``57c8003``. Its clone (``/var/cache`` on the build machine, HOME an empty
folder) ran ``make signoff CORES=6`` from 22:36:37 to 00:50:08 UTC (2 h 14 min), with the two
``--release`` runs and CI beside it. Verdict lines of ``make signoff``, exit 0::

    CELL MIX PASS: 35237 standard cells, SLVT 5.5%                       (base, synthesized)
    === rmsc (build/signoff-rmsc.log)
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CELL MIX PASS: 42992 standard cells, SLVT 7.8%
    SCAN SHIFT PASS: 16 chains, 11049 flops, simulation 3 s, 4 s in all
    FOURSTATE PASS: 18 of 18 runs pass (17686 s of runs, build/fourstate)
    OWN CHECKS PASS (rmsc)
    === rmsc_final (build/signoff-rmsc_final.log)
    CELL MIX PASS: 39945 standard cells, SLVT 5.5%                       (final, synthesized)
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CELL MIX PASS: 47037 standard cells, SLVT 6.1%
    SCAN SHIFT PASS: 16 chains, 12589 flops, simulation 6 s, 8 s in all
    MACRO CHECK PASSED: 9 macros at the base's places and orientations
    FOURSTATE PASS: 26 of 26 runs pass (19898 s of runs, build/final/fourstate)
    OWN CHECKS PASS (rmsc_final)
    VIEWS COMPARE PASSED: the same outline, pins, obstructions and arcs in build/views/rmsc and build/final/views/rmsc_final; ...
    views-compare-bad: the comparison failed on the abstract over the notch, the moved pin and the missing arc, and reported the 10 ps, as it must
    BOTH LEVELS PASS

The floorplan check passed 12 of 12 on each level, and the final's sign-off passed ``frozen`` (3 of
3: outline, pins and pin order against the base's routed DEF). Every view check and its bad cases
passed on both levels. The model against the block (``make views``, the Liberty model's port
arcs against the sign-off's flat timing of the same paths)::

    MODEL CHECK PASSED: build/views/rmsc_ss.lib on 382 arcs, largest difference 8.71 ps, optimistic by 0.37 ps at most against the flat block
    MODEL CHECK PASSED: build/views/rmsc_tt.lib on 382 arcs, largest difference 6.35 ps, optimistic by 0.43 ps at most against the flat block
    MODEL CHECK PASSED: build/views/rmsc_ff.lib on 382 arcs, largest difference 5.69 ps, optimistic by 0.31 ps at most against the flat block
    MODEL CHECK PASSED: build/final/views/rmsc_final_ss.lib on 382 arcs, largest difference 10.28 ps, optimistic by 0.15 ps at most against the flat block
    MODEL CHECK PASSED: build/final/views/rmsc_final_tt.lib on 382 arcs, largest difference 7.99 ps, optimistic by 0.09 ps at most against the flat block
    MODEL CHECK PASSED: build/final/views/rmsc_final_ff.lib on 382 arcs, largest difference 6.43 ps, optimistic by 0.12 ps at most against the flat block

``signoff run --release`` in the same clone, exit 0 each:

- ``signoff/rmsc.toml``, 23:28:18 to 00:05:48 UTC: ``SIGNOFF PASS rmsc: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``
- ``signoff/rmsc_final.toml``, 00:01:02 to 00:33:39 UTC: ``SIGNOFF PASS rmsc_final: 30 passed;
  not applicable: antenna, rebuilt, levels, faults``

CI in its own clone of ``57c8003`` (HOME empty, ``CI=true``), 23:28:13 to 00:00:46 UTC::

    CI PASS: 18 steps (model-test cases signoff-function synth place scan-shift scan-shift-bad equiv-placed early floorplan-check signoff-function@rmsc_final synth@rmsc_final place@rmsc_final equiv-placed-gates@rmsc_final early@rmsc_final floorplan-check@rmsc_final macro-check@rmsc_final macro-check-bad) in 1935 s

It ran beside the four-state runs and a ``--release`` run, at a load of about 20 on 15 cores, and
took 32 minutes against about 20 asked for; alone it took 17 minutes at ``537d09f``, and 24 beside
the first attempt's ``make signoff``.

Figures against ``runs/signoff.csv``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``record`` check passed 17 of 17 on each level: every figure of the run equals the
recorded one. The figure lines of the two runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release
     - Base, ``runs/signoff.csv``
     - Final, release
     - Final, ``runs/signoff.csv``
   * - setup slack (ns)
     - 0.057094
     - 0.057094
     - 0.053728
     - 0.053728
   * - hold slack (ns)
     - 0.008766
     - 0.008766
     - 0.008822
     - 0.008822
   * - cell area (um2)
     - 7537.5
     - 7537.5
     - 8349.4
     - 8349.44
   * - power (mW)
     - 75.391
     - 75.3909
     - 76.638
     - 76.6383
   * - wire length (um)
     - 3.43e+05
     - 343001
     - 3.597e+05
     - 359700
   * - synthesized cells
     - 35237
     - 35237
     - 39945
     - 39945
   * - bench cycles, pixels per cycle
     - 18899, 1.9977
     - 18899, 1.9977
     - 18894, 1.9977
     - 18894, 1.9977
   * - timed endpoints, exceptions, excepted endpoints
     - 49620, 18, 1344
     - 49620, 18, 1344
     - 56274, 18, 1380
     - 56274, 18, 1380

Both routed DEFs were byte for byte those of the first attempt (SHA-256 beginning ``7689171a``
for the base, the signed-off base's, and ``3e898ea5`` for the final), and the views comparison
report was the same line for line.

What stays open at the release is listed in the README's Status and in ``signoff/pending``.

First attempt: ``edb1b2b``
--------------------------

Clone of ``edb1b2b``, started 20:48:41 UTC, ``make signoff`` ended 22:36:06 UTC (1 h 47 min)
with ``A LEVEL FAILED``. Verdict lines::

    === rmsc (build/signoff-rmsc.log)
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CELL MIX PASS: 42992 standard cells, SLVT 7.8%
    SCAN SHIFT PASS: 16 chains, 11049 flops, simulation 5 s, 6 s in all
    FOURSTATE PASS: 18 of 18 runs pass (13397 s of runs, build/fourstate)
    OWN CHECKS PASS (rmsc)
    === rmsc_final (build/signoff-rmsc_final.log)
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CELL MIX PASS: 47037 standard cells, SLVT 6.1%
    SCAN SHIFT PASS: 16 chains, 12589 flops, simulation 6 s, 7 s in all
    MACRO CHECK PASSED: 9 macros at the base's places and orientations
    FOURSTATE FAIL: 25 of 26 runs pass (14688 s of runs, build/final/fourstate)
    OWN CHECKS OR SIGN-OFF FAILED (rmsc_final)
    VIEWS COMPARE PASSED: the same outline, pins, obstructions and arcs in build/views/rmsc and build/final/views/rmsc_final; ...
    views-compare-bad: the comparison failed on the abstract over the notch, the moved pin and the missing arc, and reported the 10 ps, as it must
    A LEVEL FAILED

The floorplan check passed 12 of 12 on each level. The failing four-state run was ``run10-3``
(``final_commits``), whose simulation ended ``2744 checks, 0 errors`` and ``BENCH PASS``: the
check failed it on four lines that the final revision's included test file prints and that the
check did not read (``runs/fourstate.rst``, section Lines of the included test file). The check
was mended at ``1a6c792`` and the release was run again.

In the same clone, ``signoff run --release`` ended ``SIGNOFF PASS rmsc: 29 passed`` (22:30:51 to
23:08:25 UTC) and ``SIGNOFF PASS rmsc_final: 30 passed`` (22:31:51 to 23:15:02 UTC), exit 0 each.
CI in its own clone ended ``CI PASS: 18 steps ... in 1452 s`` (20:48:49 to 21:13:15 UTC).

The base's routed DEF was byte for byte the one of the signed-off base (SHA-256 beginning
``7689171a``); the final's began ``3e898ea5``.
