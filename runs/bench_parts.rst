Release 1.2 bench: long tests in parts
======================================

The four-state check runs every test of a design file's run lists on its own on the routed
netlist, with a limit of 6,000 s a test. In release 1.2's run, with all three levels at once on
a loaded machine, ``m1_resets`` at 13 ns ran past that limit (447,293 ``clk`` cycles in the RTL)
and more tests took over half of it or came within a few seconds of half:

.. list-table::
   :header-rows: 1
   :widths: 22 40 14

   * - Level (design file)
     - Test and run list
     - Four-state s
   * - base (``design.json``)
     - ``reset_sweep``, ``+pclk_ns=13 +seed=12``
     - 4,486
   * - final (``design_final.json``)
     - ``reset_sweep``, ``+pclk_ns=13 +seed=12``
     - 5,174
   * - final
     - ``reset_core``, ``+pclk_ns=13 +seed=12``
     - 3,163
   * - metal-only (``design_final_m1.json``)
     - ``reset_sweep``, ``+pclk_ns=13 +seed=12``
     - 4,912
   * - metal-only
     - ``m1_resets``, ``+pclk_ns=13 +seed=12``
     - over 6,000
   * - metal-only
     - ``m1_resets``, ``+seed=11``
     - 4,545
   * - metal-only
     - ``reset_core``, ``+pclk_ns=13 +seed=12``
     - 2,997

A test that takes more than half the limit now runs in parts. ``+test=NAME_partK`` runs part K
of ``NAME`` from ``NAME``'s case folder. Each part holds a contiguous range of the test's cases,
and a part that starts in mid-test begins with the power-up reset and then commits the copy
that the case before it leaves (Gigue-RMSC testbench, section Parts). ``NAME`` alone still runs
the whole test, with the same log, cycle count and check count as before the change at all
three levels. Within a test the four-state time follows the ``clk`` cycle count, so the parts
were sized by the cycles of the RTL run to about 2,000 s or less on the scale of the table
above.

``reset_core`` at 13 ns is split at the metal-only level too, where it took 2,997 s, because its
code is the same as the final's. ``framing`` at 13 ns (2,804 s at the final level and 2,680 s at
the metal-only level) is also split into two, because it divides cleanly between its segments
and its event sweep, and part 2 needs only the sets of the segments before it (1,071 cycles from
the start to its first case). At the base level ``reset_core`` and ``framing`` ran under
2,300 s and stay whole, as does the seed 10 entry's ``reset_sweep`` at 5 ns at every level.

Parts
-----

Cycles are those of the RTL run of the part alone in Verilator, as the four-state check runs it,
from the start of the simulation. The estimate scales the whole test's four-state time by the
part's share of its cycles. For ``m1_resets`` at 13 ns, whose time is unknown, it uses the seed
11 run's 26.8 ms a cycle, the highest of the table. The last column is for the release run.

.. list-table::
   :header-rows: 1
   :widths: 12 22 38 10 8 10

   * - Level
     - Part
     - Cases
     - ``clk`` cycles
     - Estimate s
     - Netlist four-state s
   * - base
     - ``reset_sweep_part1``
     - fetch offsets 0 to 66
     - 131,365
     - 1,359
     - 1,369
   * - base
     - ``reset_sweep_part2``
     - fetch offsets 67 to 98, event offsets 0 to 34
     - 145,481
     - 1,505
     - 1,996
   * - base
     - ``reset_sweep_part3``
     - event offsets 35 to 101
     - 158,247
     - 1,637
     - 2,288
   * - final
     - ``reset_sweep_part1``
     - fetch offsets 0 to 66
     - 131,365
     - 1,567
     - 2,031
   * - final
     - ``reset_sweep_part2``
     - fetch offsets 67 to 98, event offsets 0 to 34
     - 145,536
     - 1,736
     - 2,438
   * - final
     - ``reset_sweep_part3``
     - event offsets 35 to 101
     - 158,385
     - 1,889
     - 2,918
   * - final
     - ``reset_core_part1``
     - both mid-frame resets, fetch offsets 0 to 99
     - 69,921
     - 1,827
     - 1,895
   * - final
     - ``reset_core_part2``
     - frame end offsets 0 to 84 (41 cases)
     - 52,193
     - 1,364
     - 1,302
   * - final
     - ``framing_part1``
     - segments 0 to 13
     - 48,360
     - 1,131
     - 1,109
   * - final
     - ``framing_part2``
     - event sweep offsets 0 to 106
     - 72,444
     - 1,695
     - 1,757
   * - metal-only
     - ``reset_sweep_part1`` to ``part3``
     - as at the final level
     - 131,365, 145,536 and 158,385
     - 1,487, 1,648 and 1,793
     - 790, 1,087 and 1,454
   * - metal-only
     - ``reset_core_part1`` and ``part2``
     - as at the final level
     - 69,921 and 52,193
     - 1,731 and 1,292
     - 1,302 and 1,036
   * - metal-only
     - ``framing_part1`` and ``part2``
     - as at the final level
     - 48,360 and 72,444
     - 1,081 and 1,620
     - 1,057 and 1,588
   * - metal-only
     - ``m1_resets_part1``
     - both mid-frame resets, ``rst_n`` offsets 0 to 27
     - 57,790
     - 1,550
     - 1,612
   * - metal-only
     - ``m1_resets_part2``
     - ``rst_n`` offsets 28 to 85 (28 cases)
     - 54,206
     - 1,454
     - 1,769
   * - metal-only
     - ``m1_resets_part3``
     - ``rst_n`` offsets 88 to 169 (28 cases)
     - 56,384
     - 1,512
     - 1,754
   * - metal-only
     - ``m1_resets_part4``
     - ``presetn`` offsets 0 to 69 (24 cases)
     - 67,316
     - 1,805
     - 1,736
   * - metal-only
     - ``m1_resets_part5``
     - ``presetn`` offsets 72 to 144 (25 cases)
     - 71,259
     - 1,911
     - 1,791
   * - metal-only
     - ``m1_resets_part6``
     - ``presetn`` offsets 147 to 216 (24 cases)
     - 70,197
     - 1,883
     - 1,719
   * - metal-only
     - ``m1_resets_part7``
     - ``presetn`` offsets 219 to 291 (25 cases)
     - 74,939
     - 2,010
     - 1,846
   * - metal-only, seed 11
     - ``m1_resets_part1``
     - both mid-frame resets, ``rst_n`` offsets 0 to 15
     - 23,342
     - 626
     - 479
   * - metal-only, seed 11
     - ``m1_resets_part2``
     - ``rst_n`` offsets 16 to 32
     - 21,868
     - 586
     - 445
   * - metal-only, seed 11
     - ``m1_resets_part3``
     - ``rst_n`` offsets 33 to 67 (17 cases)
     - 22,255
     - 597
     - 462
   * - metal-only, seed 11
     - ``m1_resets_part4``
     - ``presetn`` offsets 0 to 28 (15 cases)
     - 24,260
     - 651
     - 390
   * - metal-only, seed 11
     - ``m1_resets_part5``
     - ``presetn`` offsets 30 to 60
     - 26,052
     - 699
     - 446
   * - metal-only, seed 11
     - ``m1_resets_part6``
     - ``presetn`` offsets 62 to 92
     - 26,555
     - 712
     - 438
   * - metal-only, seed 11
     - ``m1_resets_part7``
     - ``presetn`` offsets 94 to 124
     - 27,070
     - 726
     - 446

The last column is from the four-state check of release 1.2's run of ``6a5b933`` (three levels
side by side with the ``--release`` runs, 15 cores): every part passed, and the longest took
2,918 s (``reset_sweep_part3`` at the final level). The longest whole tests of that run were the
base's ``reset_core`` and ``framing`` at 13 ns, at 2,991 s and 2,581 s, and ``reset_sweep`` at
5 ns, at 2,448 s. They stayed under half of the limit, but with little room under a heavier load.

Every row but the seed 11 ones is in the seed 12 entry at 13 ns. The parts stand in their
tests' places in the entries, so the seed 12 entry has 8 runs at the base level, 10 at the
final level and 20 at the metal-only level, and the metal-only seed 11 entry has 19. Still
twelve entries in all. At the lower rate that the timed-out run gives (6,000 s over 447,293
cycles) the longest part of ``m1_resets`` at 13 ns would take about 1,000 s.

Union of the parts
------------------

Each test was run whole and in its parts, alone, in Verilator, at each level and ``pclk`` where
it is split. A scratch copy of each level's bench printed a line at the start of every case (a
segment or a sweep offset), and at every level the parts' lines, joined in order, equal the
whole test's: 201 cases in ``reset_sweep``, 141 in ``reset_core``, 120 in ``framing``, 184 in
``m1_resets`` at 13 ns and 115 at 5 ns. Every run passed with 0 errors.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - Level, test, ``pclk``
     - Whole, cycles
     - Parts, cycles
     - Whole, checks
     - Parts, checks
     - Extra checks
   * - base, ``reset_sweep``, 13 ns
     - 433,618
     - 435,093
     - 58,176
     - 58,218
     - 42, start of parts 2 and 3
   * - final, ``reset_sweep``, 13 ns
     - 433,811
     - 435,286
     - 58,176
     - 58,218
     - 42, as above
   * - final, ``reset_core``, 13 ns
     - 121,025
     - 122,114
     - 26,716
     - 26,749
     - 33, start of part 2
   * - final, ``framing``, 13 ns
     - 119,853
     - 120,804
     - 27,031
     - 27,058
     - 27, start of part 2 less 6
   * - metal-only, ``reset_sweep``, 13 ns
     - 433,811
     - 435,286
     - 58,176
     - 58,218
     - 42, as at the base
   * - metal-only, ``reset_core``, 13 ns
     - 121,025
     - 122,114
     - 26,716
     - 26,749
     - 33, as at the final
   * - metal-only, ``framing``, 13 ns
     - 119,853
     - 120,804
     - 27,031
     - 27,058
     - 27, as at the final
   * - metal-only, ``m1_resets``, 13 ns
     - 447,294
     - 452,091
     - 101,171
     - 101,311
     - 140, start of parts 2 to 7 and 2 end checks
   * - metal-only, ``m1_resets``, 5 ns
     - 169,477
     - 171,402
     - 63,344
     - 63,484
     - 140, as at 13 ns

Every APB access counts as a check, so the extra checks are those of the added starts. A later
part's power-up reset makes 3, and its preamble makes the rest: 18 for the copy of the offset
before it in ``reset_sweep``, 30 for sets 0 to 3 in ``reset_core`` and 20 for set 3 in
``m1_resets``. The start of ``framing_part2`` makes 33, of which 4 (the sweep's own set, its
``COMMIT`` and the ``STATUS`` polls) fall at the end of the segments in the whole test, and two
of its event offsets polled ``IRQ_STATUS`` once less than in the whole test. ``m1_resets``
checks each sweep's reach once in the whole test and twice in parts, once in its first part and
once in its last. Compared case by case, every other case made the same number of checks as in
the whole test. The cases of a part took 0 to 29 cycles fewer in all than in the whole test,
except in ``framing_part1``, whose last case ends without the sweep's setup (125 cycles).

The parts start at other times than the whole test, so each offset meets ``pclk`` at another
phase. This shows in the ``presetn`` sweep of ``m1_resets`` at 13 ns, whose parts read
``IRQ_STATUS`` 0 57 times, 0x01 26 times and 0x21 15 times, against 60, 23 and 15 in the whole
test. All three are allowed outcomes. The ``rst_n`` sweep of ``m1_resets`` at both periods, its
``presetn`` sweep at 5 ns and the frame end loop of ``reset_core`` (``frame_done`` kept 34 times
of 41) gave the same counts in parts as whole.

The first part of a test starts as the whole test does, and its cases took the same cycles and
checks up to the end of its last case. The later parts start in loops without gaps or
backpressure, where ``$urandom`` only fills the idle ``s_axis`` data and the write data of reads.
They gave the same cycles and checks with ``+seed=99`` as with ``+seed=12``, while
``framing_part1`` and ``reset_core_part1``, which have random gaps, did not.

A part fails on a bad input. With beat 5 of segment 14 of ``framing``'s ``output.hex`` changed
in a scratch copy of the cases, ``framing_part1`` passed and ``framing_part2`` ended::

    ERROR 1165.077 ns: segment 14 output beat 5: got 000f50113, expected 000f50112
    BENCH FAIL framing_part2: too many errors (10 errors, cycle 7190)

With beat 100 of ``m1_resets``' quiet frame changed, ``m1_resets_part6`` failed the same way. A
part number past the test's count fails at once (``BENCH FAIL reset_sweep_part4: test
reset_sweep has no part 4``), and so does a part of a test that has none (``workload_part1``).

Patches
-------

``eco/tb/01-final-cases.patch`` and ``eco/tb_m1/01-fcs-pulled-status.patch`` were refreshed to
apply to the new bench with no offset, and the second adds the parts of ``m1_resets``. Their
other hunks are unchanged. The first had applied with offsets of 4 to 9 lines before. The other
two patches of ``eco/tb`` apply unchanged. ``eco/tb_m1/02-pending-reset-framing.patch``, which
had applied after them with offsets of 54 and 64 lines, was written again from the trees with
and without it, so that every patch now applies with no offset and no fuzz. The sources that it
gives are the same, file for file.

Sign-off function checks
------------------------

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 4`` in a clean clone
with the changed files copied over it, the final and metal-only sources made by
``scripts/apply_patches.sh`` as the Makefile does:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - design
     - bench
     - coverage
     - mutants
   * - base
     - PASS, 14 of 14
     - PASS, 16 of 16
     - PASS, 99.5% lines, 99.5% branches
     - PASS, 96.7% all, 95.0% control
   * - final
     - PASS, 14 of 14
     - PASS, 16 of 16
     - PASS, 99.5% lines, 99.6% branches
     - PASS, 96.7% all, 95.0% control
   * - metal-only
     - PASS, 14 of 14
     - PASS, 16 of 16
     - PASS, 99.5% lines, 99.6% branches
     - PASS, 96.7% all, 95.0% control

Each ended in::

    SIGNOFF PARTIAL rmsc (not signed off): 4 passed; not run: lock, gatesim, size, ...
    SIGNOFF PARTIAL rmsc_final (not signed off): 4 passed; not run: lock, gatesim, size, ...
    SIGNOFF PARTIAL rmsc_final_m1 (not signed off): 4 passed; not run: lock, gatesim, size, ...

The mutant survivors are the two known ones, the 31-cycle wait of ``rmsc_cdc.sv`` and
``step_valid`` of ``rmsc_axis_in.sv``. The bench's RTL runs took 4.2 s, 7.8 s and 10.1 s of
simulation in all, within the 40 s that the design files allow. The longest run is the
metal-only seed 12 entry, at 1,281,638 cycles.

Not checked
-----------

No part was run in the four-state simulator or on a netlist here, so the last column of the
parts table is open and the estimates are only estimates. ``m1_pending_reset`` and
``m1_framing_pulls``, which came with ``eco/tb_m1/02`` while this change was made, were not
timed and are not split.
