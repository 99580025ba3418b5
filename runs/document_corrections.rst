Interface, specification and integration notes: corrections after release 1.3
==============================================================================

Eight statements of the Gigue-RMSC interface, the specification and the integration notes
misstated the design or left an outcome open. The RTL was not changed; the documents now say what
it does. Rows C4 and C14 of the design review name their rules as corrected. This record gives,
for each item, what the documents said, what the RTL does and how that was checked. Items 1 to 3
and 5 to 7 were checked by reading the RTL named below; items 4 and 8 also by short simulations
of the RTL in the team's simulator, on 2026-12-25, at ``972364a`` (the RTL and the patches in
``eco/`` are the same in the commit that changes the documents).

Corrections
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - Item
     - Documents said
     - RTL, as read
     - Now stated in
   * - 1
     - a read returns the value from before the edge that ends the access
     - ``rmsc_apb_regs`` decodes the access in its setup phase (``accept``) and, on the edge at
       which ``apb_pready`` rises, loads ``apb_prdata``, performs every write and every
       ``IRQ_STATUS`` clear. That edge is one before the edge that ends the access, so a status
       bit set on the later edge is not in the read, and a clearing write has already taken
       ``irq`` low when the access ends
     - interface, Register map; review row C14
   * - 2
     - ``presetn`` at least 20 ns
     - four ``pclk`` cycles (``rmsc_reset_sync``), which are 52 ns at the 13 ns that the
       specification allows in function; the interface and the integration notes gave ``pclk``
       as 5 ns only
     - interface, opening, Ports and Resets; integration notes, Clocks and timing and Resets
   * - 3
     - a beat with TUSER and TLAST is a frame start first; what its TLAST does was open
     - ``rmsc_axis_in``: the start is taken while ``idle`` is high, which masks ``at_last_pair``,
       so the beat's TLAST sets ``fill_line`` and ``ev_eol_early``. The reference model
       (``run_stream``) does the same
     - interface, Framing errors
   * - 4
     - input stops once the output buffer's credits are used up, with no figure
     - measured, see below: 2 x ``WIDTH`` + 40 beats, final revision 2 x ``WIDTH`` + 42
     - interface, Pixel stream and Final revision
   * - 5
     - interface: each frame uses the copy fetched when its first beat was accepted;
       specification: a later frame start replaces the copy of one still waiting
     - ``rmsc_axis_in`` loads ``cfg_pending`` at every frame-start beat that enters the input
       buffer and takes it into ``cfg_frame`` at the frame's first step, as the specification
       says. A second frame start can enter while the first waits only if the first frame has
       fewer than four beats
     - interface, Where requests meet; specification, Configuration and the final revision's
       registers
   * - 6
     - a ``COMMIT`` waits while the bank's acknowledge is high
     - it waits while ``fetch_open``, the bank's synchronized request or its acknowledge, is
       high, so that the copy never changes on the edge on which the acknowledge rises
     - interface, Where requests meet; specification, Configuration; review row C4
   * - 7
     - an access whose setup phase falls in the bank's reset completes with one wait state
     - the bank leaves reset with ``fetch_due`` set, and a ``COMMIT`` in that access waits while a
       fetch is open, such as the fetch of the reset values
     - interface, Where requests meet
   * - 8
     - no bound from an event to its status bit
     - derived and measured, see below: at most 12 ``pclk`` plus 2 ``clk`` cycles
     - specification, Events; the interface's Register map points there

Beats taken while ``m_axis_tready`` is low
------------------------------------------

A bench written for this check drove the whole block from reset: ``WIDTH`` written and
committed before ``rst_n`` rose, ``m_axis_tready`` low throughout, one frame offered from its
first beat with ``s_axis_tvalid`` always high and TLAST on every line's last beat. It counted the
beats taken until ``s_axis_tready`` had been low for 20,000 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sources
     - ``WIDTH`` 64
     - ``WIDTH`` 128
     - ``WIDTH`` 200
   * - base revision (``rtl/``)
     - 168
     - 296
     - 440
   * - final revision (``make final-src``)
     - 170
     - 298
     - 442
   * - release 1.2 (``make final-m1-src``)
     - 170
     - 
     - 
   * - release 1.3 (``make lp-src``)
     - 170
     - 
     - 

That is 2 x ``WIDTH`` + 40 in the base revision and 2 x ``WIDTH`` + 42 in the final one, whose
output buffer has two entries more. At the end of each run the bench printed the state that
accounts for it (``WIDTH`` 64 and 200 in the base revision, 200 in the final one): no credit
left, the output buffer full (32 pairs, final revision 34), both staging slots full and a pair
shown on the port, and three beats in the input buffer. The first four lines and the first two
steps of the fifth take 2 x ``WIDTH`` + 2 beats without a credit. A credit returns whenever a
pair moves from the output buffer into a staging slot, so 35 (37) steps produce pairs: the 32
(34) buffered ones and three beyond them. They take 35 (37) beats; where a line's last two
producing steps take none, the next line's first two steps, which produce nothing, take two.
Three more beats wait in the input buffer. Counting the credits and the four-beat input buffer alone gives two beats fewer.

Time from an event to its status bit
------------------------------------

Derived from ``rmsc_axis_out``, ``rmsc_cdc``, ``rmsc_sync`` and ``rmsc_apb_regs``:

- ``ev_frame_done`` is registered from ``eof_shown`` and ``ready_last``, which are set on the
  edge at which the last beat leaves, so the event enters ``event_pending`` on the second
  ``clk`` edge after it. The framing error events are registered on the step that takes the beat
  and enter on the next edge.
- If ``move`` starts a transfer on that same edge, the event is loaded into the cleared pending
  bits and waits for the next transfer. This is the worst case; a transfer that started earlier
  only ends earlier.
- Three changes of ``event_req`` then cross into ``pclk`` (rise, fall, the next transfer's rise).
  The bank answers each (``event_ack`` up, ``event_ack`` down, ``irq_status`` set) on the third
  ``pclk`` edge after the change, or the fourth when the synchronizer's first stage misses it.
- The core's answers cross into ``clk``: ``event_req`` falls on the third or fourth ``clk`` edge
  after ``event_ack`` rises, and the next request rises on the fourth or fifth after it falls.
  Five cycles of 943 ps are 4.7 ns, less than the shortest ``pclk`` period of 5 ns, so each answer
  reaches the bank before the next ``pclk`` edge and adds no ``pclk`` edge.

So the status bit is set at most on the twelfth ``pclk`` edge after the capture edge, and the
first of those edges comes at most one ``pclk`` period after it: 12 ``pclk`` plus 2 ``clk`` cycles
after the last beat, and 9 ``pclk`` plus 2 ``clk`` when every first stage catches its edge. The
handshake is the same in all four levels; the later ones only widen the event word. The figure
proposed for this sentence beforehand, 10 ``pclk`` plus 12 ``clk`` cycles, counts no missed
first stage. It lies below the derived bound (61.3 ns against 61.9 ns at a 5 ns ``pclk``, 141.3 ns
against 157.9 ns at 13 ns), so the specification states the derived one.

A second bench written for this check drove ``rmsc_cdc`` and ``rmsc_apb_regs`` alone: an event on
one bit starts a transfer, and an event on another bit is on ``ev_in`` on the edge at which that
transfer starts (the bench checks that ``move`` is high with only the first bit pending). It
measured from that edge to the second bit's ``irq_status``, over 400 transfers at random ``clk``
phases, with seeds 1 to 3 at each ``pclk`` period:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``pclk``
     - Longest, seeds 1 / 2 / 3
     - In ``pclk`` periods
   * - 5 ns
     - 44.983 / 44.973 / 44.979 ns
     - 8.997 / 8.995 / 8.996
   * - 13 ns
     - 116.999 / 116.997 / 116.987 ns
     - 9.000 / 9.000 / 8.999

The simulation reaches, and does not pass, the 9 ``pclk`` periods from the capture edge that the
derivation gives when every first stage catches its edge. An RTL simulation cannot show a first
stage that misses an edge, so the 12 ``pclk`` rest on the derivation alone.

What was not done
-----------------

- The two benches were written outside the repository for this check and are not kept, so
  ``make`` does not rebuild these figures. Their method is described above.
- No test, RTL, constraint, flow or layout changed, and no sign-off was run again for the
  documents. The statements checked here are not asserted by the committed bench: it neither
  counts the beats taken under a stalled output nor measures the time to a status bit.
