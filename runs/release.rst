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

Release 1.1
===========

Release 1.1 readies the final revision for tapeout (spare cells, decap, the channel straps) and
keeps the base as released at 1.0. It is commit ``a185496`` (tag ``v1.1``), built and signed off
by the commands above in a clean clone with an empty HOME. ``make signoff CORES=6`` ran from
05:12:21 to 06:54:21 UTC (1 h 42 min). The ``--release`` runs went one after the other in the
same clone with ``-j 3``, from 05:50 to 07:28, beside the four-state runs. CI went in its own
clone beside ``make signoff`` and passed 18 steps in 1,082 s (``CI PASS``). Verdict lines of
``make signoff``, exit 0::

    CELL MIX PASS: 35237 standard cells, SLVT 5.5%                       (base, synthesized)
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CELL MIX PASS: 42992 standard cells, SLVT 7.8%
    SCAN SHIFT PASS: 16 chains, 11049 flops, simulation 2 s, 3 s in all
    FOURSTATE PASS: 18 of 18 runs pass (11130 s of runs, build/fourstate)
    OWN CHECKS PASS (rmsc)
    CELL MIX PASS: 39945 standard cells, SLVT 5.5%                       (final, synthesized)
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CELL MIX PASS: 47253 standard cells, SLVT 6.1%
    SCAN SHIFT PASS: 16 chains, 12647 flops, simulation 4 s, 5 s in all
    MACRO CHECK PASSED: 9 macros at the base's places and orientations
    decap: middle after routing and the ECO round, 6476 cells, 10.40 pF estimated, 10.40 pF stated
    decap: north after routing and the ECO round, 623 cells, 1.00 pF estimated, 1.00 pF stated
    decap: channels after routing and the ECO round, 19 cells, 0.03 pF estimated, 0.03 pF stated
    second staging entry: 26 cycles with a word waiting, 8 banks probed
    FOURSTATE PASS: 26 of 26 runs pass (13474 s of runs, build/final/fourstate)
    OWN CHECKS PASS (rmsc_final)
    BASE DIGESTS PASS
    base-digests-bad: the check failed on the moved cell and on the added box, as it must
    VIEWS COMPARE PASSED: the same outline, pins, obstructions and arcs in build/views/rmsc and build/final/views/rmsc_final; ...
    views-compare-bad: the comparison failed on the abstract over the notch, the moved pin and the missing arc, and reported the 10 ps, as it must
    BOTH LEVELS PASS

The ``--release`` runs::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The floorplan check passed 12 of 12 on each level, and the final's sign-off passed ``frozen``
(outline, pins and pin order against the base's routed DEF) and ``record`` (its figures equal
those recorded from run ``f11_9`` at ``5f9bec5``). The base's DEF is byte for byte the 1.0 one
(sha256 ``7689171a...``) and its 205 digests pass. The final's DEF equals run ``f11_9``'s (sha256
``9d2d1547...``). The final's models against the block::

    MODEL CHECK PASSED: build/final/views/rmsc_final_ss.lib on 382 arcs, largest difference 10.34 ps, optimistic by 0.26 ps at most
    MODEL CHECK PASSED: build/final/views/rmsc_final_tt.lib on 382 arcs, largest difference 7.91 ps, optimistic by 0.20 ps at most
    MODEL CHECK PASSED: build/final/views/rmsc_final_ff.lib on 382 arcs, largest difference 6.40 ps, optimistic by 0.16 ps at most

The final's LEF is byte for byte the one of release 1.0, and its Liberty differences against 1.0
and against the base are in the integration notes, section Revisions.

Figures changed since 1.0, all on the final revision (its sign-off in this run, equal to run
``f11_9``): setup +70.9 ps (was +53.7), hold +21.7 ps SS and +5.4 ps FF (+22.6, +8.8), IR drop
0.66% (1.16%), power 77.0 mW (76.6), 47,253 placed cells (47,037), utilization 48.9% (48.7%),
clock skew 35.3 ps (36.8), port skew 15.0 ps (13.2), mean ``clk`` arrival +4.0 / +3.0 ps against
the base (-2.2 / -2.4). The base's figures did not change.

CI alone on the machine passed at ``bd75796``, whose changes since the release are records and
documents only, in 988 s.

Release 1.2
===========

Release 1.2 adds level ``rmsc_final_m1``, the metal-only change of the final revision, and keeps
the base and the final as released. Its release run is commit ``f934ec5`` in a clean clone with
an empty HOME: ``make signoff CORES=5`` from 15:04 UTC, the three ``signoff run --release`` runs
with ``-j 3`` from 16:18, beside the four-state runs, and ``.ci/run`` in its own clone beside
both. The three layouts came out with the working build's DEFs: base ``7689171a...`` (1.0's),
final ``9d2d1547...`` (1.1's, run ``f11_9``), metal-only ``e8240152...`` (run ``m1_2``).
Verdict lines of ``make signoff`` as far as they had come at 17:14::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FOURSTATE PASS: 18 of 18 runs pass (15413 s of runs, build/fourstate)
    OWN CHECKS PASS (rmsc)
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CELL MIX PASS: 47253 standard cells, SLVT 6.1%
    SCAN SHIFT PASS: 16 chains, 12647 flops, simulation 5 s, 7 s in all
    MACRO CHECK PASSED: 9 macros at the base's places and orientations
    second staging entry: 26 cycles with a word waiting, 8 banks probed
    SIGNOFF PASS rmsc_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CELL MIX PASS: 47253 standard cells, SLVT 6.1%
    SCAN SHIFT PASS: 16 chains, 12647 flops, simulation 5 s, 7 s in all
    MACRO CHECK PASSED: 9 macros at the base's places and orientations
    spares_used: 37 cells used, 457 left
    NET FUNCTIONS PASS: 12 of 12 nets carry their function
    m1-functions-bad: the check failed on the final's unchanged netlist, as it must
    eco-m1-bad: missing_instance stopped the stage, as it must: no instance spare_middle_18_nand2_missing
    eco-m1-bad: missing_pin stopped the stage, as it must: has no pin ZN9
    eco-m1-bad: missing_net stopped the stage, as it must: no net rmsc_missing_net, and none declared
    eco-m1-bad: unlisted_move stopped the stage, as it must: spare_middle_0_flop_0/D moved from net

The metal-only level's sign-off passed ``record`` against run ``m1_2``'s figures, recorded at
``4883206``. CI passed 19 steps in 2,057 s beside the release; the new level's function checks
took 706 s of that under the release's load.

By 17:53 UTC the run had gone further::

    SIGNOFF PASS rmsc: 29 passed; ...                  (--release)
    SIGNOFF PASS rmsc_final: 30 passed; ...            (--release)
    FOURSTATE PASS: 26 of 26 runs pass (22769 s of runs, build/final/fourstate)
    OWN CHECKS PASS (rmsc_final)
    FAIL  run11-7  6000.0 s  +test=m1_resets +pclk_ns=13 +seed=12  timed out; no BENCH PASS or BENCH FAIL line
    FOURSTATE FAIL: 29 of 30 runs pass (31354 s of runs, build/final_m1/fourstate)

The metal-only level's four-state check failed: test ``m1_resets`` at a 13 ns ``pclk`` ran past
the check's 6,000 s limit on the netlist, under the load of three levels and the ``--release``
runs at once (447,293 cycles; 623 s a start in the sign-off's two-state gate runs). So ``make
signoff`` ends ``A LEVEL FAILED``, and release 1.2 is not signed off by this run. The ``--release`` run of ``rmsc_final_m1`` then passed (``SIGNOFF PASS rmsc_final_m1: 30 passed``). The views of the new level, the digests of the base and
the final with their bad cases and the view comparisons had not ended when the session closed;
in the working build, the new level's views passed their checks and compared equal in outline,
pins and arcs with 1.1's, and the final's digests passed.

Release 1.2, signed off
-----------------------

Release 1.2 is commit ``6a5b933`` (tag ``v1.2``). It adds to ``f934ec5`` the bench's parts for
the long tests (``runs/bench_parts.rst``), the runs ``m1_pending_reset`` and
``m1_framing_pulls`` (``runs/m1_bench.rst``), the digests' bench items and the power breakdown
script. No file that a layout reads changed. The run was a clean clone with an empty HOME:
``make signoff CORES=6`` from 21:33 to 00:34 UTC (3 h 0 min), and ``signoff run --release -j 3``
on each level as soon as that level's own sign-off had ended, beside the four-state runs. The
three layouts came out with the same DEFs as before: base ``7689171a...``, final
``9d2d1547...``, metal-only ``e8240152...``. ``make signoff`` ended::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FOURSTATE PASS: 20 of 20 runs pass (21741 s of runs, build/fourstate)
    OWN CHECKS PASS (rmsc)
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FOURSTATE PASS: 30 of 30 runs pass (24368 s of runs, build/final/fourstate)
    OWN CHECKS PASS (rmsc_final)
    SIGNOFF PASS rmsc_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FOURSTATE PASS: 50 of 50 runs pass (33625 s of runs, build/final_m1/fourstate)
    NET FUNCTIONS PASS: 12 of 12 nets carry their function
    OWN CHECKS PASS (rmsc_final_m1)
    BASE DIGESTS PASS (3 bench sources changed since 1.0, no layout input)
    base-digests-bad: the check failed on the moved cell and on the added box, as it must
    FINAL DIGESTS PASS (4 bench sources changed since 1.1, no layout input)
    final-digests-bad: the check failed on the moved cell and on the added box, as it must
    VIEWS COMPARE PASSED: ... build/views/rmsc and build/final/views/rmsc_final ...
    VIEWS COMPARE PASSED: ... build/final/views/rmsc_final and build/final_m1/views/rmsc_final_m1 ...
    ALL THREE LEVELS PASS

The ``--release`` runs::

    SIGNOFF PASS rmsc: 29 passed; ...           22:16 to 23:41
    SIGNOFF PASS rmsc_final: 30 passed; ...     22:26 to 23:56
    SIGNOFF PASS rmsc_final_m1: 30 passed; ...  22:43 to 00:25

The bench sources that the digests list as changed are the testbench, its README and the design
file's bench section (and, for the final, ``eco/tb/01-final-cases.patch``); every layout input
and result of the base and the final matches its release. Each level's sign-off passed
``record`` (17 of 17), and its figures are those of ``runs/signoff.csv``: setup +57.1, +70.9 and
+70.9 ps, hold at FF +8.8, +5.4 and +5.1 ps, power 75.4, 77.0 and 77.0 mW. The longest four-state
run was the base's whole ``reset_core`` at 13 ns (2,991 s), and the longest part
``reset_sweep_part3`` of the final (2,918 s). The sign-off's gate-level runs of the metal-only
level took 3,691 s under this load. ``scripts/power_breakdown.py`` on the metal-only level's
sign-off printed the same tables as on the run of ``f934ec5`` (``runs/power_1_2.rst``).

After the release run, with nothing else running, ``.ci/run`` in its own clean clone of
``6a5b933`` (empty HOME) passed::

    CI PASS: 19 steps (...) in 1548 s

It took 1,559 s with its set-up. The function checks took 236 s for the base, 350 s for the
final and 553 s for the metal-only level.

Release 1.3, signed off
-----------------------

Release 1.3 is commit ``ddc73b5`` (tag ``v1.3``). It adds level ``rmsc_lp``, the 1.2 function
with each SRAM's clock behind a clock gate of its own (``runs/release_1_3_flow.rst``,
``runs/power_1_3.rst``), the metal-only level's digests from the release 1.2 build, and the four
levels' function checks side by side in CI. Since release 1.2 (``6a5b933``), no file under
``rtl``, ``tb``, ``constraints``, ``eco`` (but the new level's ``eco/rtl_lp``) or the base's,
the final's and the metal-only level's flow folders changed, nor their design files, and the
three levels' digests pass. The run was a clean clone with an empty HOME: ``make
signoff CORES=4 FOURSTATE_JOBS=4`` from 06:58:27 to 10:31:11 UTC (3 h 33 min), and ``signoff run
--release -j 2`` on each level as soon as that level's own sign-off had ended, beside the
four-state runs. With four levels side by side, four four-state runs at a time for each level
gave a load of about 16 on the machine's 15 cores, which rose to 23 or 24 while the ``--release``
runs overlapped the four-state runs. The four layouts came out with the same DEFs as the working build's: base
``7689171a...``, final ``9d2d1547...``, metal-only ``e8240152...``, low-power ``428bd984...``
(run ``lp_2``). The low-power level's views (its LEF and its three Liberty models) and their
comparison report against the final's are byte-identical to those of the working build, which
``doc/integration.rst`` describes. ``make signoff`` ended::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FOURSTATE PASS: 20 of 20 runs pass (12722 s of runs, build/fourstate)
    OWN CHECKS PASS (rmsc)
    SIGNOFF PASS rmsc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FOURSTATE PASS: 30 of 30 runs pass (17405 s of runs, build/final/fourstate)
    OWN CHECKS PASS (rmsc_final)
    SIGNOFF PASS rmsc_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    NET FUNCTIONS PASS: 12 of 12 nets carry their function
    FOURSTATE PASS: 50 of 50 runs pass (30370 s of runs, build/final_m1/fourstate)
    OWN CHECKS PASS (rmsc_final_m1)
    SIGNOFF PASS rmsc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FOURSTATE PASS: 50 of 50 runs pass (24610 s of runs, build/lp/fourstate)
    OWN CHECKS PASS (rmsc_lp)
    BASE DIGESTS PASS (3 bench sources changed since 1.0, no layout input)
    base-digests-bad: the check failed on the moved cell and on the added box, as it must
    FINAL DIGESTS PASS (4 bench sources changed since 1.1, no layout input)
    final-digests-bad: the check failed on the moved cell and on the added box, as it must
    METAL-ONLY DIGESTS PASS
    m1-digests-bad: the check failed on the moved cell and on the added box, as it must
    VIEWS COMPARE PASSED: ... build/views/rmsc and build/final/views/rmsc_final ...
    VIEWS COMPARE PASSED: ... build/final/views/rmsc_final and build/final_m1/views/rmsc_final_m1 ...
    VIEWS COMPARE PASSED: ... build/final/views/rmsc_final and build/lp/views/rmsc_lp ...
    ALL FOUR LEVELS PASS

The ``NET FUNCTIONS FAIL: 1 of 12`` line between them in the log is the bad case, on the final's
unchanged netlist, which ``m1-functions-bad`` requires. The low-power level's own log
(``build/signoff-rmsc_lp.log``) has ``SRAM CLOCKS PASS``, and the check failed on its ungated and
its late copy, as it must. The ``--release`` runs::

    SIGNOFF PASS rmsc: 29 passed; ...           07:43 to 09:13
    SIGNOFF PASS rmsc_final: 30 passed; ...     07:49 to 09:30
    SIGNOFF PASS rmsc_lp: 30 passed; ...        08:00 to 10:00
    SIGNOFF PASS rmsc_final_m1: 30 passed; ...  08:06 to 10:15

Each level's sign-off passed ``record`` (17 of 17), so its figures are those of
``runs/signoff.csv``: setup +57.1, +70.9, +70.9 and +82.5 ps, hold at FF +8.8, +5.4, +5.1 and
+9.3 ps, power 75.4, 77.0, 77.0 and 52.8 mW. The longest four-state runs were the base's whole
``reset_core`` at 13 ns (1,579 s; 2,991 s in release 1.2's run, with six runs at a time for each
of three levels), the final's whole ``reset_sweep`` of seed 10 (1,780 s), the metal-only level's
``reset_sweep_part3`` at 13 ns (1,734 s) and the low-power level's ``reset_sweep`` (1,286 s).
``scripts/power_compare.py`` on the release run's low-power sign-off and netlist, against the
release 1.2 run's metal-only level, printed the same 51 lines as on the working build's run
``lp_2``, and each of them stands in ``runs/power_1_3.rst``.

Beside the release run, from 09:33 UTC, ``.ci/run`` in its own clean clone of ``ddc73b5``
(empty HOME) passed::

    CI PASS: 23 steps (...) in 1624 s

It took 1,638 s with its set-up, the four levels' function checks 796 s. The load fell from
about 12 to 6 on 15 cores while it ran; alone, at ``9a3a689``, CI had taken 1,284 s.
