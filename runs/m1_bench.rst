Release 1.2 bench: IRQ_STATUS bit 5, fcs_pulled
===============================================

Release 1.2 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 (``fcs_pulled``) and reads
0x524D0003 in ``ID``. The bench for it is ``eco/tb_m1/01-fcs-pulled-status.patch`` on top of
the final revision's bench. The expected bits come from the reference model's ``fcs_pulled``
event, an option of ``run_stream`` that is off by default, through ``tests/gen_m1_cases.py``.
The function checks of the sign-off pass on the new level with the two new runs in the design
file's seed 11 and seed 12 entries, still twelve runs in all.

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
alone in mid-frame and at every offset across the pulled frame's two event transfers. Both run
with ``pclk`` at 5 ns and at 13 ns. ``tb/README.rst`` (in the patch) gives the details.

Results
-------

Run in a clone of ``d2b13aa`` with these files added, from the project root::

    scripts/apply_patches.sh build/final_m1/src eco/rtl eco/tb eco/rtl_m1 eco/tb_m1
    signoff run signoff/rmsc_final_m1.toml --only lock,design,bench,coverage,mutants \
        --out OUT -j 4

.. code-block:: text

    N/A   lock         (the clone had no copy of the lock to compare with)
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 429 s
    SIGNOFF PARTIAL rmsc_final_m1 (not signed off): 4 passed; not applicable: lock; ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before (empty ``eco/tb_m1``)
     - After
   * - bench runs
     - 8 of 12 (``ID``, ``IRQ_ENABLE`` mask, bit 5 in the final runs)
     - 12 of 12
   * - simulation time of all runs
     - 
     - 6.9 s (limit 40 s)
   * - lines covered
     - not run
     - 99.537% (1,076 of 1,081)
   * - branches covered
     - not run
     - 99.555% (447 of 449)
   * - mutants caught, all
     - not run
     - 29 of 30
   * - mutants caught, control
     - not run
     - 19 of 20 (3 proved equivalent)

The uncovered lines and branches are those of the final revision (``rmsc_axis_in.sv`` line 125
and ``rmsc_direction.sv`` line 476). Every changed line of the RTL patch is covered. The two
surviving mutants are the base revision's own (``rmsc_cdc.sv``, the 31-cycle wait skipped for
the event handshake, and ``rmsc_axis_in.sv``, ``step_valid`` set in reset), argued in
``tb/README.rst``.

The draw put no mutant into a changed line (frame flag, event, bit 5 paths or ``ID``), so we
applied five mutants there by hand to a copy of the sources and ran ``m1_frames``, ``m1_resets``
and three final runs against each.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Result
   * - frame flag kept at ``out_eof`` (not cleared)
     - caught: ``m1_frames`` frame 6, and the final runs' entry
   * - last pair's pull left out of the flag
     - caught: ``m1_frames`` frame 3, ``frame_done arrived before fcs_pulled``
   * - frame flag's reset lost
     - caught: ``m1_resets``, the quiet frame after ``rst_n`` read 0x21
   * - ``irq`` over bits 0 to 4 only
     - caught: ``m1_frames``, ``irq 0 with fcs_pulled set and enabled alone``
   * - pending bit 5 not cleared by ``rst_n``
     - survived. The bit is pending for one cycle before it moves, unless a transfer is open,
       and bit 5 comes before ``frame_done``, so the sweep's one-cycle steps did not put the
       reset into that cycle. No better test was written in the time given.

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

Generators
----------

Both existing generators, run into a scratch copy with the new model, write
``tests/cases`` byte for byte as committed. ``tests/gen_m1_cases.py`` writes ``m1_frames``,
``m1_resets`` and the 22 tables of ``m1_status``. The model's tests pass (67).

Not checked
-----------

- A frame cut short by a framing error with K other than 0. The framing cases keep K at 0, so
  bit 5 after a repaired frame is stated from the RTL and the model, not from a run.
- The case in which a pull in the next frame's first pair meets ``out_eof`` on the same edge.
  It cannot be reached through the ports, because the next frame's prefill lines lie between
  the two pairs. A scratch probe (not committed) that flagged ``out_eof`` with a valid pair
  behind it never fired in ``m1_frames``, ``m1_resets`` and ``final_thresholds``.
- The new runs were not run in the four-state simulator or on a netlist.
- Five more hand mutants that were planned (frame flag's clear branch off, event without
  ``out_eof``, bit 5 not cleared by a write, enable bit 5 stuck, ``ID`` revision 2) were not
  run, for lack of time. The pending-bit survivor above has no answer yet.
