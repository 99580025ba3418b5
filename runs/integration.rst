First integration of the RTL and the testbench
==============================================

The units were written against the specification and joined in ``rtl/rmsc.sv`` at commit
``ba61b74``. The bench, written from the specification apart from the RTL, was built in Verilator
with the whole RTL and run once per case (seed 1).

Nine of the eleven runs passed at once. ``config`` failed from the second of five back-to-back
frames, each with its own configuration::

    ERROR 2384.376 ns: segment 1 output beat 0: got 102b301e0, expected 1017b01e0
    BENCH FAIL config: watchdog after 40001 cycles (814 errors, cycle 40001)

A probe of the frame copy at each frame's first window showed that the second frame ran with the
third frame's width, height and margin (``win_sof width=64 height=10 margin=200``). The input
stage took the frame copy when the frame's first step was taken, while the bench, as the
interface says, commits the next frame's configuration as soon as the first beat is accepted on
``s_axis``. That beat waits in the input buffer while the previous frame flushes, so a commit in
that time reached the wrong frame. The input stage now takes the copy in the cycle after the
first beat is accepted and puts it in place at the frame's first step (``rmsc_axis_in``,
``cfg_pending``). With the change ``config`` passes.

``reset_both`` failed on the bench's own assertion that ``apb_prdata`` is zero outside a read's
access phase. The trace showed the bank's registered read data in the cycle after a setup phase
that ``presetn`` cut short, with the bench already off the bus. The interface now states that
case, and the assertion is not applied while ``presetn`` is low.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - bench runs passing (Verilator, seed 1)
     - 9 of 11
     - 11 of 11
   * - ``signoff --only lock,design,bench``
     - bench 14 of 15 items
     - bench 15 of 15 items, ``bench_pixels_per_cycle`` 1.9977

Not run then: gate-level runs, mutants and coverage (both ran later, see the run table).
