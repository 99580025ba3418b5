Gigue-RMSC interface
====================

The block has one core clock ``clk`` (1.06 GHz, 943 ps) for the whole datapath and one APB clock
``pclk`` (200 MHz, 5 ns; any period from 5 ns to 13 ns in function) for the register bank. The two
are asynchronous. Every port is registered inside the block next to its pin, so the budgets below
count from the flip-flops at the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 5 ns (any period from 5 ns to 13 ns in function)
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - two raw pixels: bits 9:0 the even column, bits 25:16 the odd column, other bits ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - input beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a line
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - two Bayer pixels, packed as on the input, other bits zero
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - output beat taken when high together with ``m_axis_tvalid``
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - first beat of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a line
   * - ``pdaf_valid``
     - out
     - 1
     - clk
     - phase-detect tap beat, one cycle, never stalled
   * - ``pdaf_data``
     - out
     - 32
     - clk
     - phase-detect tap word, see below
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a read's access phase (except in a cycle in which ``presetn``
       cuts short an access whose setup phase the bank had taken)
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access phase ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access to an unmapped address
   * - ``irq``
     - out
     - 1
     - pclk
     - level interrupt, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate; held low in function
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs, driven low in the RTL and connected when the chains are stitched

Pixel stream
------------

A frame is ``HEIGHT`` lines of ``WIDTH`` pixels, sent line by line, two pixels a beat, left to
right. ``s_axis_tuser`` marks the first beat of the frame and ``s_axis_tlast`` the last beat of
each line. The stripe's first pixel is column 0 and has the Quad-Bayer phase of the 4x4 period
at its top-left corner (a green quad at rows 0 and 1, columns 0 and 1), so software cuts stripes
at multiples of four columns. The output has the same size and the same TUSER and TLAST rules.
The output's TUSER and TLAST are carried with the data from the input side, so the output
always has exactly ``HEIGHT`` lines of ``WIDTH / 2`` beats per frame, whatever the input did.

``s_axis_tready`` is low during a core reset, until the first configuration fetch after it has
completed, while the block holds no output credit, while the input stage's buffer of four
beats is full, and during the four flush lines at the end of a frame (see the specification,
section Frame sequence). The buffer fills when the window former takes no input, for example
during a zero fill (Framing errors) or while an accepted frame-start beat waits. Up to four beats
of the next frame can be taken before the flush lines begin, so a frame's first beat is usually
accepted before the previous frame has left the window former. The block never drops an accepted
beat, except after a missing frame start as described below. ``m_axis_tready`` can be held low
for any time. The block then stops taking input once the output buffer's credits are used up.
With ``m_axis_tready`` low from a frame's start, the block takes 2 x ``WIDTH`` + 40 beats (final
revision 2 x ``WIDTH`` + 42) before ``s_axis_tready`` stays low.

Framing errors
~~~~~~~~~~~~~~

The input stage counts beats against ``WIDTH`` and ``HEIGHT`` of the frame being received and
repairs every framing error so that the frame keeps its size. Each error sets its status bit.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Error (status bit)
     - Seen as
     - Outcome
   * - ``sof_missing``
     - the first beat of a frame arrives without TUSER
     - beats are accepted and dropped until a beat with TUSER arrives, which starts the frame;
       the bit is set once for the run of dropped beats, when the first of them is taken
   * - ``sof_early``
     - a beat with TUSER arrives before the frame has all its beats
     - the input stage takes the beat and holds it; the rest of the frame is filled with
       pixels of value 0, one pair a step, then the held beat starts the next frame
   * - ``eol_early``
     - TLAST on a beat before the line's last beat
     - the beat ends its line; the rest of the line is filled with pixels of value 0
   * - ``eol_missing``
     - no TLAST on the line's last beat
     - the beat still ends the line; the next beat is taken as the next line's first

A beat with TUSER and TLAST together is a frame start first, and its TLAST then ends line 0 as an
``eol_early``. A fill with zero pixels runs without input and may take ``WIDTH / 2`` steps a line.
A frame start with TUSER that arrives while the previous frame is still being filled waits until
the fill is done.

Phase-detect tap
~~~~~~~~~~~~~~~~

When phase-detect correction is enabled (``CTRL.pd_enable``), the corrector emits one tap beat
for every pixel pair of a frame that holds at least one phase-detect site, in raster order,
with the pixels' original values. ``pdaf_valid`` is high for one cycle per beat and is never
stalled. There is at most one beat per cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - original value of the pair's even-column pixel
   * - 19:10
     - original value of the pair's odd-column pixel
   * - 20
     - the even-column pixel is a site
   * - 21
     - the odd-column pixel is a site
   * - 25:22
     - tile row of the pair, ``(row + PD_OFFSET.row) mod 16``
   * - 28:26
     - pair index within the tile row, ``((column + PD_OFFSET.column) mod 16) / 2``
   * - 30:29
     - zero
   * - 31
     - first tap beat of the frame

Register map
------------

Registers are 32 bits wide at word addresses. Fields not listed read as zero and ignore
writes. The bank answers every access with no wait state, except a write to ``COMMIT`` while a
configuration fetch is open (see below), and answers with ``apb_pslverr`` high for an address
that is not in the table. Such an access reads zero and writes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 18 48

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D0001, final revision 0x524D0002, release 1.2 0x524D0003
     - block identifier and revision (1 for the base revision, 2 for the final revision, 3 for
       release 1.2)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0: ``pd_enable``
   * - 0x008
     - ``WIDTH``
     - RW
     - 3072
     - 11:1: stripe width in pixels (bit 0 reads zero)
   * - 0x00C
     - ``HEIGHT``
     - RW
     - 2048
     - 13:1: frame height in lines (bit 0 reads zero)
   * - 0x010
     - ``DIR_MARGIN``
     - RW
     - 64
     - 11:0: margin by which a pixel's best direction must win to leave the left neighbour's
   * - 0x014
     - ``DIR_CTRL``
     - RW
     - 0x410
     - 7:0: ``vbias``, score penalty per confidence step of the pixel above; 11:8:
       ``conf_shift``
   * - 0x018
     - ``RESTART``
     - RW
     - 4
     - 11:1: the column at which the direction chain restarts (bit 0 reads zero)
   * - 0x01C
     - ``PD_OFFSET``
     - RW
     - 0
     - 3:0: row offset into the tile; 11:8: column offset into the tile
   * - 0x020 to 0x03C
     - ``PD_TILE0`` to ``PD_TILE7``
     - RW
     - 0
     - ``PD_TILEi`` bits 15:0 are tile row 2i and bits 31:16 tile row 2i+1; bit j of a row
       marks column j as a site
   * - 0x040
     - ``COMMIT``
     - WO
     - 
     - writing 1 to bit 0 commits the configuration registers; reads zero
   * - 0x044
     - ``STATUS``
     - RO
     - 1
     - 0: ``fetch_due``, the committed copy has not been fetched by the core yet
   * - 0x048
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0: ``frame_done``; 1: ``sof_early``; 2: ``sof_missing``; 3: ``eol_early``;
       4: ``eol_missing``; release 1.2 only, 5: ``fcs_pulled``, the frame had a pixel pulled
       by the false-color suppression
   * - 0x04C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 4:0 (release 1.2: 5:0): one enable per status bit
   * - 0x050
     - ``FCS_THRESH``
     - reserved, final revision RW
     - 0
     - base revision: reserved, reads zero, writes ignored, no error. Final revision: 7:0:
       ``K``, threshold of the false-color suppression in steps of 1/16 (U4.4), 0 turns it off
   * - 0x054
     - ``FCS_CTRL``
     - reserved, final revision RW
     - 0
     - base revision: reserved, reads zero, writes ignored, no error. Final revision: 0:
       ``bypass``, 1 turns the false-color suppression off whatever ``K`` is

``CTRL``, ``WIDTH``, ``HEIGHT``, ``DIR_MARGIN``, ``DIR_CTRL``, ``RESTART``, ``PD_OFFSET`` and
``PD_TILE0`` to ``PD_TILE7`` are the configuration registers, and in the final revision
``FCS_THRESH`` and ``FCS_CTRL`` as well. Reads return what was last written. The core uses them
only through the committed copy.

The core clamps ``WIDTH`` to the range 64 to 3072 and ``HEIGHT`` to the range 4 to 16382 when
it takes a frame copy (see the specification, section Configuration). The register still
reads back the value that was written.

``frame_done`` is set when the last beat of a frame leaves on ``m_axis``. The specification,
section Events, bounds the time from an event to its status bit. The bank performs each access on
the edge at which it raises ``apb_pready``, one edge before the edge that ends the access. A read
returns the register's value from before that edge, also when a status bit or ``fetch_due`` changes
on it, and a write takes effect on it. The four error bits are set as described under Framing
errors. In release 1.2 ``fcs_pulled`` is set before or with the ``frame_done`` of a frame in which
the suppression pulled a pixel, and never for a frame with ``FCS_THRESH`` at 0 or the bypass set
(specification, section Release 1.2). The bit usually arrives in a transfer of its own, one ahead
of ``frame_done``, so software reads and clears bits 5 and 0 together at ``frame_done`` rather than
clearing bit 5 on its own interrupt. After a reset of either domain, bit 5 is valid only for frames
that start after software has cleared bits 0 and 5, since a reset can split a frame's two bits
(section Resets). Pulls of a repaired frame's fill also set it, so with a framing error bit set in
the same frame it says nothing about the image. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE``
is not zero, one ``pclk`` cycle after the status or enable changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB write to a configuration register while a fetch is open
     - the working register is written at once; the fetched data are the committed copy, which
       the write does not touch
   * - ``COMMIT`` write while a fetch is open (the bank's synchronized request or its
       acknowledge high)
     - the bank holds ``apb_pready`` low until its acknowledge has fallen, then copies the
       working registers and sets ``fetch_due``; the acknowledge never rises on the edge on
       which the committed copy changes, so the copy is stable for at least one ``pclk`` cycle
       before and during every acknowledge
   * - ``COMMIT`` write while the core is in reset
     - completes as any other ``COMMIT`` (it waits only while a fetch is open); the core
       fetches after its reset ends in any case
   * - Two commits before the core fetches
     - the core fetches once and receives the second
   * - ``presetn`` while the core waits for a fetch acknowledge
     - the bank leaves reset with the reset values committed and ``fetch_due`` set, and answers
       the open request with them as a new fetch; ``fetch_due`` stays set, so the core fetches
       the same values once more
   * - ``rst_n`` while a fetch is open
     - the core drops its request; the bank closes the handshake; after its reset the core waits
       for the acknowledge to fall before it requests again
   * - ``presetn`` while an event transfer is open
     - the bank acknowledges the open transfer without setting any status bit, so those events
       are lost; later events are delivered. In release 1.2 a pulled frame's ``fcs_pulled`` and
       ``frame_done`` can travel in two transfers, so ``frame_done`` can arrive alone
   * - ``rst_n`` while an event transfer is open
     - the core drops its request and its pending events; the bank closes the handshake; the
       events of that transfer are either all set in ``IRQ_STATUS`` or all lost, depending on
       whether the bank saw the request before it fell. In release 1.2 a pulled frame then
       leaves ``fcs_pulled`` alone, with ``frame_done``, or nothing
   * - Two events of one class before the bank has taken the first
     - they merge into one status bit; none is lost or cancelled
   * - APB write of 1 to an ``IRQ_STATUS`` bit in the cycle in which the bank sets the same bit
     - the bit stays set
   * - APB access whose setup phase falls in the bank's reset and whose access phase comes after
     - the access is performed and completes with one wait state: ``apb_pready`` rises in the
       cycle after the bank finds an access phase without it. A ``COMMIT`` there can wait longer
       while a fetch is open, such as the fetch of the reset values that follows the bank's reset
   * - Configuration committed between two frames with no gap
     - each frame uses exactly the copy that was fetched when its first beat was accepted,
       except that a frame start accepted while an earlier one still waits in the input buffer
       (a frame of fewer than four beats) gives its copy to the waiting frame too
   * - Read and write of one line SRAM in one cycle
     - cannot happen; the read goes first and the write waits for the next cycle without a
       read (specification, section Line buffer)

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized by two flip-flops of its own
clock, and act synchronously inside. Each must be held low for at least four cycles of its own
clock while that clock runs: 4.0 ns for ``rst_n``, and for ``presetn`` 20 ns at a 5 ns ``pclk`` and
52 ns at 13 ns. A reset of one domain leaves the other running. The handshake outputs
(``s_axis_tready``, ``m_axis_tvalid``, ``pdaf_valid``, ``apb_pready``) are forced low by the
synchronized reset in the same cycle in which it reaches the logic behind them, so no transfer
completes on the edge at which that logic takes its reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Ports during the reset
     - State after the reset
   * - ``rst_n`` alone
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``pdaf_valid`` low from the second ``clk`` edge
       after ``rst_n`` falls (the third if the synchronizer's first stage misses the fall)
     - pipeline empty, output buffer empty, pending events and (release 1.2) the suppression's
       frame flag dropped; the core fetches the
       committed copy and raises ``s_axis_tready`` once it has it; the next input beat must
       start a frame
   * - ``presetn`` alone
     - ``apb_pready`` low from the second ``pclk`` edge after ``presetn`` falls (the third if
       the first stage misses), ``irq`` low one cycle later
     - every register at its reset value and committed, ``fetch_due`` set, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` (bits 0 to 5 in release 1.2) clear; the core keeps running the frame in
       flight, whose ``fcs_pulled`` still arrives, fetches the reset values, and uses them
       from the first frame whose first beat it accepts after that fetch
   * - both
     - as above
     - as above; the first frame after both resets uses the reset values

Final revision
--------------

The final revision has the ports, pin timing, stream rules and resets of the base revision. It
differs at the interface in the register map, in the output's delay and in the number of beats
it takes while ``m_axis_tready`` is low (section Pixel stream).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Access
     - Base revision
     - Final revision
   * - read of ``ID`` (0x000)
     - 0x524D0001
     - 0x524D0002
   * - read of ``FCS_THRESH`` (0x050) after a write
     - zero
     - bits 7:0 as written, other bits zero
   * - read of ``FCS_CTRL`` (0x054) after a write
     - zero
     - bit 0 as written, other bits zero
   * - effect of a write to 0x050 or 0x054
     - none
     - taken through ``COMMIT`` like any configuration register

Neither revision answers 0x050 or 0x054 with ``apb_pslverr``. Both registers reset to 0, and with
``FCS_THRESH`` at 0 the final revision's output equals the base revision's bit for bit. A base
driver that leaves the two addresses alone, or writes zeros there, therefore runs the final
revision unchanged from reset, as long as it accepts revision 2 in ``ID``. The suppression is on
only where a commit carries ``FCS_THRESH`` bits 7:0 other than zero with ``FCS_CTRL`` bit 0
clear, so 0x100 at 0x050 or any value with bit 0 set at 0x054 leaves it off. Values that a
driver of the final revision committed stay until they are written again or the block is reset,
so a base driver loaded later without a reset can get suppressed images. Software tells the
revisions apart by ``ID``.

The suppression adds two pipeline stages in front of the output stage, so each output beat leaves
two ``clk`` cycles later than in the base revision, and the output buffer grows with its credits
from 32 to 34 pairs. The throughput, the stream rules and the
phase-detect tap are unchanged. The function and the timing of the registers' copies are in the
specification, section Final revision.
