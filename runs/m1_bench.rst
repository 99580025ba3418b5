Release 1.2 bench: IRQ_STATUS bit 5, fcs_pulled
===============================================

Release 1.2 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 (``fcs_pulled``) and reads
0x524D0003 in ``ID``. The bench for it is ``eco/tb_m1/01-fcs-pulled-status.patch`` on top of
the final revision's bench. The expected bits come from the reference model's ``fcs_pulled``
event, an option of ``run_stream`` that is off by default, through ``tests/gen_m1_cases.py``.
A second patch, ``eco/tb_m1/02-pending-reset-framing.patch``, adds two runs for the surviving
hand mutant and for framing errors with K other than 0. The function checks of the sign-off
pass on the new level with the four new runs at the end of the design file's seed 11 and seed 12
entries, still twelve runs in all.

What the new tests check
------------------------

Every run of the level takes its segments' ``IRQ_STATUS`` bits, bit 5 included, from
``tests/cases/m1_status``. The base runs there keep bit 5 clear, so they check that with K at 0
(or the bypass) the image and the status are those of release 1.1, with only ``ID`` changed.
The eight final runs expect bit 5 in the 41 of their segments in which the model pulls a pixel.
``m1_frames`` checks K = 0, the bypass, a grey frame with nothing over K, pulls in only the last
pair and in only the first pair, seven frames back to back with pulls in every other one, the
order against ``frame_done`` on each of its twelve frames, ``IRQ_ENABLE`` bit 5 masking
``irq``, and writes of 1 in the cycle in which bit 5 is set. ``m1_resets`` checks each reset
alone in mid-frame and at every offset across the pulled frame's two event transfers.

``m1_pending_reset`` holds ``fcs_pulled`` in the pending bits and resets the core there. Its
pulled frame is 64 by 4, so all of its output leaves during the flush lines, and three beats of
no frame sent after its first output beat are taken right after the last flush step. Their
``sof_missing`` opens a transfer ten ``clk`` cycles before the frame's ``fcs_pulled``, so bit 5
waits behind it and moves with ``frame_done`` in the next transfer (specification, section
Order against frame_done). Three passes without a reset read ``IRQ_STATUS`` back to back and
must see 0, then 0x04, then 0x25 and never bit 5 without bit 0, which shows this order through
the ports.
``rst_n`` then falls at every ``clk`` offset (every third at 13 ns) from the frame's last output
beat to 48 cycles after it (99 at 13 ns). The pending bits are dropped by the reset and an open
transfer is set or lost whole, so ``IRQ_STATUS`` must read 0, 0x04 or 0x25. In the sign-off's
runs it read 0x04 20 times and 0x25 28 times at 5 ns, and 0x04 25 times and 0x25 8 times at
13 ns. A word already sent is lost only until its request reaches the bank, within three
``pclk`` edges, so the run requires more 0x04 outcomes than that span holds.

``m1_framing_pulls`` runs framing errors at K = 0x50 on 64 by 16 frames, with the bits of each
frame from the model:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frame
     - Pulls
     - ``IRQ_STATUS``
   * - early line end on row 12, levels image
     - in rows 0 to 7 and later
     - 0x29
   * - early line end on row 9 at beat 10, grey frame
     - in the zero fill alone
     - 0x29
   * - early line end on row 9 at beat 30, grey frame
     - none
     - 0x09
   * - early frame start after 10 lines of a levels image, then a grey frame
     - in rows 0 to 5 of the cut frame
     - 0x23, then 0x01
   * - early frame start after 13 lines of a grey frame, then a grey frame
     - none
     - 0x03, then 0x01
   * - missing line end on row 11, levels image
     - throughout
     - 0x31

The monitor of ``m1_frames`` reads ``IRQ_STATUS`` through each frame and requires bit 5 before
or with its ``frame_done``. The RTL agreed with the model on every frame, so the model needed no
change. The new runs, like the others, run with ``pclk`` at 5 ns and at 13 ns, and
``tb/README.rst`` (in the patches) gives the details.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Run
     - ``clk`` cycles, ``pclk`` 5 ns
     - ``clk`` cycles, ``pclk`` 13 ns
     - four-state estimate at 75 cycles a second
   * - ``m1_pending_reset``
     - 23,595
     - 25,503
     - 340 s
   * - ``m1_framing_pulls``
     - 6,348
     - 7,652
     - 102 s

The cycle counts are those of the sign-off's runs, in which each run follows others in one
simulation. Run alone from power-up they differ by a few cycles.

Results
-------

Run in a clone of ``3f0b762`` with these files added, from the project root::

    scripts/apply_patches.sh build/final_m1/src eco/rtl eco/tb eco/rtl_m1 eco/tb_m1
    signoff run signoff/rmsc_final_m1.toml --only design,bench,coverage,mutants \
        --out OUT -j 4

.. code-block:: text

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 654 s
    SIGNOFF PARTIAL rmsc_final_m1 (not signed off): 4 passed; not run: lock, gatesim, ...

The lock was left out because the clone holds no copy of it to compare with.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Before (empty ``eco/tb_m1``)
     - Patch 01 (``d2b13aa``)
     - Patches 01 and 02
   * - bench runs
     - 8 of 12 (``ID``, ``IRQ_ENABLE`` mask, bit 5 in the final runs)
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 
     - 6.9 s (limit 40 s)
     - 7.9 s (limit 40 s)
   * - lines covered
     - not run
     - 99.537% (1,076 of 1,081)
     - 99.537% (1,076 of 1,081)
   * - branches covered
     - not run
     - 99.555% (447 of 449)
     - 99.555% (447 of 449)
   * - mutants caught, all
     - not run
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - not run
     - 19 of 20 (3 proved equivalent)
     - 19 of 20 (3 proved equivalent)

The uncovered lines and branches are those of the final revision (``rmsc_axis_in.sv`` line 125
and ``rmsc_direction.sv`` line 476). Every changed line of the RTL patch is covered. The two
surviving mutants are the base revision's own (``rmsc_cdc.sv``, the 31-cycle wait skipped for
the event handshake, and ``rmsc_axis_in.sv``, ``step_valid`` set in reset), argued in
``tb/README.rst``.

Hand mutants
------------

The draw put no mutant into a changed line (frame flag, event, bit 5 paths or ``ID``), so we
applied ten mutants there by hand, each to its own scratch copy of the metal-only sources with
both bench patches, and ran every run of the design file's list against it, one test at a time
with its entry's seed and ``pclk``. The simulator started from zeros, as the sign-off's two-state
runs do. Every mutant was caught. The first four fail as they did before patch 02.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Caught by (first message)
   * - frame flag held at ``out_eof`` (not cleared)
     - ``m1_frames``: ``frame 6: IRQ_STATUS 00000020 before frame_done, expected bits 01``;
       also ``final_bypass``, ``final_commits``, ``final_base``, ``m1_resets`` and
       ``m1_framing_pulls`` (``frame 2: IRQ_STATUS 00000028 before frame_done, expected bits
       09``), at both periods
   * - last pair's pull left out of the flag
     - ``m1_frames``: ``frame 3: frame_done arrived before fcs_pulled``
   * - frame flag's reset lost
     - ``m1_resets``: ``IRQ_STATUS 00000021, expected 01`` (the quiet frame after ``rst_n``)
   * - ``irq`` over bits 0 to 4 only
     - ``m1_frames``: ``irq 0 with fcs_pulled set and enabled alone``
   * - pending bit 5 not cleared by ``rst_n``
     - ``m1_pending_reset`` alone, at both periods: ``IRQ_STATUS 00000024 after rst_n at offset
       0, expected 0, 04 or 25``
   * - frame flag's clear branch taken out (the flag only collects)
     - as the first mutant, with the same messages
   * - event sent without ``out_eof`` (``ev_pulled`` is the flag)
     - ``m1_frames``: ``6 irq pulses during the clearing writes, expected 1``; ``m1_resets``:
       ``IRQ_STATUS 00000021, expected 01``; ``m1_pending_reset``: ``IRQ_STATUS 00000020 while
       fcs_pulled waits behind sof_missing``
   * - bit 5 not cleared by a write of 1
     - all eight final runs and the four ``m1_*`` runs: ``register 048 reads 00000020, expected
       00000000``
   * - ``IRQ_ENABLE`` bit 5 stuck at 0
     - ``config``: ``register 04c reads 0000001f, expected 0000003f``; ``m1_frames``: ``irq 0
       with fcs_pulled set and enabled alone``
   * - ``ID`` revision 2
     - ``config``, ``reset_apb``, ``final_bypass``, ``final_base``, ``m1_frames`` and
       ``m1_resets``: ``register 000 reads 524d0002, expected 524d0003``

The pending-bit mutant passes every run but ``m1_pending_reset`` at both periods. It was also
built by the sign-off's two-state simulator and run with ``m1_pending_reset`` and ``m1_resets``.
``m1_pending_reset`` failed at offset 0 at both periods and ``m1_resets`` passed, as in the table
(that build had an earlier message text). In four states from X every run fails this mutant and
the lost flag reset at power-up, on ``apb_prdata`` unknown at a read, because the flop that keeps
no reset starts unknown.

Checks seen to fail
-------------------

Each new check was seen to fail once on a bad input, in a copy of the clone:

- ``final_thresholds`` with bit 5 taken out of segment 1 of its table failed with
  ``IRQ_STATUS 00000021, expected 01``.
- ``narrow`` with its table removed failed with ``m1_status table of narrow is missing or has
  the wrong length``.
- The RTL with ``ev_pulled`` delayed by 40 cycles failed ``m1_frames`` with ``frame 2:
  frame_done arrived before fcs_pulled``.
- The RTL with a clearing write winning over a set failed ``m1_frames`` with ``0 irq pulses
  during the clearing writes, expected 1``.
- ``m1_pending_reset`` with the beats of no frame sent 15 cycles after the last output beat
  failed with ``IRQ_STATUS 00000020 while fcs_pulled waits behind sof_missing``.
- ``m1_pending_reset`` with 29 ``pclk`` cycles between its reads failed with ``sof_missing did
  not reach IRQ_STATUS ahead of fcs_pulled``.
- ``m1_pending_reset`` with its sweep cut to four offsets failed with ``the rst_n sweep did not
  cover the pending bits and their move``.
- ``m1_pending_reset`` with segment 1 of its table changed to 05 failed with ``m1_status table
  of m1_pending_reset disagrees with meta.hex at segment 1``. The pending-bit mutant fails its
  outcome check (table above).
- ``m1_framing_pulls`` with bit 5 added to segment 2 in its table and parameter failed with
  ``frame 2: frame_done arrived before fcs_pulled``, and with the parameter alone changed with
  ``m1_framing_pulls segment 2: frame bits 00000029 against 09``.
- The generator with segment 2's error moved to beat 10 stopped with ``m1_framing_pulls:
  segment 2 pulls``, and with pulls planned in its first eight rows with ``segment 2 pulls
  before the error, against its plan``.

Generators
----------

Both existing generators, run into a scratch copy with the model unchanged, write
``tests/cases`` byte for byte as committed, and ``tests/gen_m1_cases.py`` writes the committed
``m1_frames``, ``m1_resets`` and 22 tables as before. It now also writes ``m1_pending_reset``,
``m1_framing_pulls`` and their two tables, 24 in all. The model's tests pass (67).

Not checked
-----------

- The case in which a pull in the next frame's first pair meets ``out_eof`` on the same edge.
  It cannot be reached through the ports, because the next frame's prefill lines lie between
  the two pairs. A scratch probe (not committed) that flagged ``out_eof`` with a valid pair
  behind it never fired in ``m1_frames``, ``m1_resets`` and ``final_thresholds``.
- The hand mutants were run on the RTL only. The new runs themselves passed on the routed
  netlist in release 1.2's run of ``6a5b933``: in the sign-off's gate-level runs, and in the
  four-state check at 383 s and 140 s (seed 11) and 645 s and 335 s (13 ns), against the
  estimates above.
- The hand mutants ran in the simulator, not in the sign-off's, except the pending-bit
  mutant.
