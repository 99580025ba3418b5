Gigue-RMSC specification
========================

Gigue-RMSC turns a Quad-Bayer raw stream into a Bayer mosaic at full resolution. In the raw
input each 2x2 quad of pixels has one color. The output has the standard Bayer pattern, in which
every pixel's color differs from its horizontal and vertical neighbours. The block takes and
gives two pixels per ``clk`` cycle at 1.06 GHz, in vertical stripes of 64 to 3,072 pixels. It is
one flat ASAP7 block with an L-shaped outline and nine SRAM macros.

Ports, registers and their timing rules are in the interface document (Gigue-RMSC interface).
This document gives the function bit for bit, the structure that the RTL follows and the
budgets that the floorplan and constraints are built on. The Python reference model
(``model/rmsc_model.py``) follows it exactly, and the testbench compares against it.

Color patterns
--------------

Rows and columns count from 0 at the first pixel of a frame's stripe. With ``G``, ``R`` and
``B`` for the three colors, the raw color of pixel (r, c) and its Bayer color are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - raw (quad) color ``Q(r, c)``
     - Bayer color ``T(r, c)``
   * - depends on
     - ``(r / 2) mod 2``, ``(c / 2) mod 2``
     - ``r mod 2``, ``c mod 2``
   * - (0, 0)
     - G
     - G
   * - (0, 1)
     - R
     - R
   * - (1, 0)
     - B
     - B
   * - (1, 1)
     - G
     - G

So the raw pattern repeats every four rows and columns (``G G R R / G G R R / B B G G /
B B G G``) and the Bayer pattern every two (``G R / B G``). Six of the sixteen positions of the
4x4 period already have their Bayer color, and the other ten are rebuilt.

Frame sequence
--------------

The window former moves in steps. One step shifts two new columns into a window of 9 rows by
10 columns and, once the window is full, produces one output pair. A line of ``W`` pixels takes
``W / 2 + 2`` steps: two prefill steps at the line start, which take input and produce nothing,
``W / 2 - 2`` steps that take input and produce a pair, and two drain steps at the line end,
which produce a pair from reflected columns and take no input.

While input row ``n`` arrives, the window holds rows ``n - 8`` to ``n`` and produces output row
``n - 4``. So input rows 0 to 3 of a frame (the prefill lines) produce no output, and after the
frame's last input row the window former runs four flush lines, rows ``H`` to ``H + 3``, which
take no input and produce output rows ``H - 4`` to ``H - 1``. Every frame thus gives exactly
``H`` output lines. The next frame's first beat is accepted after the last flush step.

Every step that produces an output pair takes one credit from the output buffer, drain and
flush steps included. A step that needs an input pair also needs ``s_axis_tvalid``. A step is
taken in a cycle only when all that it needs is there, so the pipeline behind the window former
never stalls and ``m_axis_tready`` reaches no pipeline enable.

Borders
-------

A row or column outside the frame is a copy of one inside it that has the same colors.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Missing
     - Copied from
     - Example
   * - row ``-k`` (k = 1 to 4)
     - row ``4 - k``
     - row -1 from row 3
   * - row ``H - 1 + k``
     - row ``H - 5 + k``
     - row H from row H - 4
   * - column ``-k``
     - column ``k + 1``
     - column -1 from column 2
   * - column ``W - 1 + k``
     - column ``W - 2 - k``
     - column W from column W - 3

Rows repeat with the raw period of four, and columns are mirrored about the centre of the
first and last quad columns (0.5 and ``W - 1.5``), which also keeps colors. The window reaches
four rows and four columns beyond a pixel, so every copied row or column lies inside the frame
when ``H >= 4`` and ``W >= 8``.

``WIDTH`` is even and at least 64, and ``HEIGHT`` is even and at least 4. The core clamps the
register values into range (interface, Register map). The width bound comes from the line
buffer (section Line buffer, Narrow stripes). The even height keeps every quad inside the frame,
which the phase-detect correction relies on.

Line buffer
-----------

Eight single-port SRAMs of 256 words by 128 bits hold the last eight input rows. A word holds
twelve 10-bit pixels (bits ``10i+9:10i`` hold pixel ``12w + i`` of word ``w``, bits 127:120 are
zero), so a macro holds a whole line of up to 3,072 pixels and is addressed once every six
steps. Rows rotate through the macros: row ``n`` goes to macro ``n mod 8``.

In each line the window reads every macro once per word. The macro that held row ``n - 8`` is
read for the window and then rewritten with row ``n``, word by word, at the same address. The
macro holding row ``n - 1`` is read for the window and then rewritten with that row's corrected
words (write-back). Every macro therefore sees at most one read and one write per word.

Reads are tied to the step that needs them and always win. A finished write word waits in a
two-entry buffer of its kind (new row, write-back, direction) and goes to its macro in the first
cycle in which that macro is not read. Two entries are needed because a line whose width is
not a multiple of 12 ends with a short word that can be finished one step after the full word
before it. Every macro input comes straight from a flip-flop.

The read data of a macro are valid for one cycle. Each macro has a 120-bit capture register
beside its pins, loaded in the cycle after the read. A selection beside the macro then sends one
pair (20 bits) per step through a register stage to the window, so that only eight 20-bit
streams cross the floorplan from the macro wall to the middle.

Narrow stripes
~~~~~~~~~~~~~~

A line's first words are read soon after its start, while the previous line's last writes can
still be in a buffer or in the pipeline. The latest write of a line (the direction word of its
last pair) leaves the pipeline at most ``D`` cycles after that line's last step, where ``D`` is
the latency from the window former to the direction write buffer, and the next line reads the
same word no earlier than ``W / 2 + 2 - A`` steps after the corresponding step of the previous
line, where ``A`` is the read lookahead. A step takes at least one cycle, so the order is safe
when ``W / 2 > D + A + 4``. The RTL keeps ``D + A`` at 27 cycles or less, so the minimum width of
64 keeps every read after the write of the same word, for every gap pattern of the input.

Macro model
~~~~~~~~~~~

The kit's behavioural model of the SRAMs ORs each write into the stored word. The project's own
simulation models (``rtl/models/fakeram_256x128.sv`` and ``rtl/models/fakeram_256x64.sv``) overwrite the
word, keep the kit's read timing (data registered at the clock edge with ``ce_in`` high, unknown
after a cycle with ``ce_in`` low) and start with random contents. They are named as the macro
models in the sign-off configuration.

Phase-detect correction
-----------------------

Sites come from a programmed 16 by 16 tile that repeats over the frame: pixel (r, c) is a site
when bit ``(c + PD_OFFSET.column) mod 16`` of tile row ``(r + PD_OFFSET.row) mod 16`` is set. With
``CTRL.pd_enable`` low nothing is a site, nothing is corrected and the tap is silent.

The corrector works on row ``n - 1`` while row ``n`` arrives, pair by pair. A site takes the
weighted mean of its three quad mates, the other pixels of its own quad, which have its color:
``h`` at (r, c xor 1), ``v`` at (r xor 1, c) and ``d`` at (r xor 1, c xor 1). Mate row
``r xor 1`` is row ``n`` for an even ``r`` and row ``n - 2`` for an odd one, so the corrector
needs only the window's three newest rows. A mate that is itself a site is not used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mates used
     - Corrected value
   * - ``h``, ``v``, ``d``
     - ``(2h + v + d + 2) >> 2``
   * - two of them, ``a`` and ``b``
     - ``(a + b + 1) >> 1``
   * - one of them
     - that mate's value
   * - none
     - the original value

Because heights and widths are even, every mate lies inside the frame. The correction is written
back into row ``n - 1``'s macro and seen by every later window. Each pair with at least one site
gives a tap beat with the original values (interface, Phase-detect tap).

Raw sites in the window
~~~~~~~~~~~~~~~~~~~~~~~

A window row whose source row is ``n - 1`` or ``n`` has not been corrected yet. The source row is
the one that a border copy comes from, so at the top of a frame (``n = 4``) window row -1, a copy
of row 3, is raw too. In a raw window row, before the gradient unit and the interpolator see it,
each site is replaced by its horizontal mate ``h`` (column ``c xor 1``), and where ``h`` is a site
as well, by the pixel of the same row four columns towards the window's centre (``c - 4`` for the
five right-hand columns of the 10-column window, ``c + 4`` for the five left-hand ones), whatever
that pixel is. Nothing else of the window changes.

A border copy carries the site mark of its source pixel, as it carries its value, so a copied
column is looked up in the tile at its source column.

The window's row positions that can be raw are the two newest (rows ``n - 1`` and ``n``) and, at
``n = 4`` only, row -1. On the flush lines the copies come from corrected rows, except row
``H - 1`` at ``n = H``.

Gradients
---------

For each pixel of the pair, the gradient unit scores eight directions ``k``, numbered clockwise
from east with rows counting downwards: 0 east, 1 south-east, 2 south, 3 south-west, 4 west,
5 north-west, 6 north, 7 north-east. Offsets (dr, dc) are relative to the pixel, and each
pixel uses the 9x9 neighbourhood centred on itself, taken from the 10-column window.

Direction ``k`` compares pixels that lie four rows or columns apart along ``k``, which always
have the same raw color. Its vector ``v`` is (0, 4) for east, (4, 4) for south-east and so on.
Its score is the sum of ``GRAD_TERMS`` absolute differences ``|P(a) - P(a + v)|`` over the first
``GRAD_TERMS`` anchors ``a`` of its list. East and south-east have these lists:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - t
     - east anchor
     - south-east anchor
   * - 0
     - (0, 0)
     - (0, 0)
   * - 1
     - (0, -1)
     - (-1, -1)
   * - 2
     - (-1, 0)
     - (0, -1)
   * - 3
     - (1, 0)
     - (-1, 0)
   * - 4
     - (-1, -1)
     - (-1, -2)
   * - 5
     - (1, -1)
     - (-2, -1)
   * - 6
     - (-2, 0)
     - (-2, -2)
   * - 7
     - (2, 0)
     - (-3, -3)
   * - 8
     - (-2, -1)
     - (0, -2)
   * - 9
     - (2, -1)
     - (-2, 0)

Direction ``k`` uses the list of east (``k`` even) or south-east (``k`` odd), turned ``k / 2``
quarter turns clockwise. A quarter turn maps an offset (dr, dc) to (dc, -dr), both for the
anchors and for ``v``. So the second north anchor is the east anchor (0, -1) turned three times,
which is (1, 0), with ``v`` = (-4, 0). The score has 14 bits.

``GRAD_TERMS`` lies between 6 and 10 and is set to 10 for the base revision (section Size).

Direction choice
----------------

Scores are first adjusted by the pixel directly above in the previous output row, whose final
direction ``up_dir`` and confidence ``up_conf`` come from the direction SRAM:
``adj[k] = score[k] + (k == up_dir ? 0 : up_conf * vbias)``, 15 bits. On the frame's first
output row ``adj[k] = score[k]``.

From the adjusted scores each pixel has:

- ``best``, the direction with the smallest ``adj``, the lowest index among equals;
- ``second``, the smallest ``adj`` of the other seven directions;
- ``conf = min(3, (second - adj[best]) >> conf_shift)``;
- ``keep``, eight bits, with ``keep[j] = (adj[j] - adj[best] <= DIR_MARGIN)``.

The consistency rule then takes both pixels of the pair in one cycle:
``d0 = keep0[d_prev] ? d_prev : best0`` and ``d1 = keep1[d0] ? d0 : best1``, and ``d1`` becomes
``d_prev`` for the next pair. Pixel 0 takes ``d0 = best0`` at column 0 and at column ``RESTART``,
so the chain restarts at each line start and at the seam of overlapping stripes. Each pixel
stores its final direction and ``conf`` when that direction is its ``best``, else 0, for the
row below. The direction SRAM (256 words by 64 bits) holds these twelve 5-bit entries per word
(bits ``5i+2:5i`` direction, ``5i+4:5i+3`` confidence of pixel ``12w + i``), with one read and
one write per word and line, as the line SRAMs.

Two stripes that overlap by eight columns give the same output in their kept columns as one
wider stripe that restarts at the same image columns (the left stripe's column 0 and
``RESTART``, and the seam), when the left stripe keeps its columns up to four before its right
edge, the
right stripe restarts at its column 4 (``RESTART`` = 4), and the right stripe's
``PD_OFFSET.column`` is its first column's image column modulo 16, so that both stripes see the
same sites.

Interpolation
-------------

A pixel whose raw color ``Q`` equals its Bayer color ``T`` leaves unchanged (after correction).
Every other pixel takes the candidate of its final direction. Candidates come from the sector
of each direction: the offsets of the 9x9 neighbourhood, centre excluded, whose angle to the
direction's vector ``u`` (east (0, 1), south-east (1, 1) and so on) is at most 45 degrees. The
sector is ordered by distance, then by the distance from the direction's axis, then with the
offset whose cross product ``dr * u.c - dc * u.r`` is positive first. For each direction:

- ``S`` is the first pixel of the sector whose raw color is ``T``, the same-color estimate;
- ``H`` is the first pixel of the sector whose raw color is ``Q``, the pixel's own color;
- the candidate is ``S`` when ``T`` is green, and otherwise
  ``clamp(S + ((P - H) >>> 1), 0, 1023)``, where ``P`` is the pixel's own value and ``>>>``
  shifts a signed 11-bit difference right with its sign.

The second form is the color-difference estimate: the target color follows the local gradient
of the pixel's own color along the direction. For a green pixel that becomes a red or blue one,
the guidance is green. Every sector holds a pixel of every color, and the first match is never
further than the eleventh entry. The colors follow the row and column phase of the position,
border copies included, and depend on ``(r mod 4, c mod 4)`` alone, so for each pixel of the pair
``S`` and ``H`` select one of eight window positions per direction.

Output
------

Output pairs leave in raster order, with TUSER on the first pair of the frame and TLAST on the
last pair of each line. The output buffer holds at least as many pairs as can be in flight
between the window former and the buffer plus the credit return delay, so no pair is ever lost
and the window former never waits for ``m_axis_tready`` while a credit is free.

Configuration
-------------

The register bank keeps working registers, which APB writes, and a committed copy, which a
write of ``COMMIT`` loads from them. The core fetches the committed copy through a four-phase
handshake: after each release of ``rst_n``, and whenever ``fetch_due`` is seen set. The bank
clears ``fetch_due`` when it acknowledges, and keeps the committed copy unchanged while its
acknowledge is high. A ``COMMIT`` write waits with ``apb_pready`` low while a fetch is open, from
the bank's first sight of the request until its acknowledge has fallen.

The core holds three copies in the ``clk`` domain:

- the fetched copy, loaded when the acknowledge is seen;
- the frame copy, taken from the fetched copy (with ``WIDTH`` and ``HEIGHT`` clamped) in the
  cycle after a frame's first beat is accepted on ``s_axis``, held while that beat waits in the
  input buffer, and put in place when the frame's first step is taken; the input stage, line
  buffer, window former and corrector use it. A frame start that arrives while an earlier one
  still waits in the input buffer (a frame of fewer than four beats) replaces the waiting copy;
- the direction unit's copy (``DIR_MARGIN``, ``DIR_CTRL``, ``RESTART``), loaded from the frame
  copy when the frame's first output pair reaches the direction unit.

So a commit takes effect at the first frame whose first beat is accepted after the fetch (and at
a frame of fewer than four beats still waiting ahead of it, as above), and every unit of a frame
uses that frame's copy, even with frames back to back.

Events
------

The core keeps a sticky pending bit per event class (``frame_done`` and the four framing errors).
Release 1.2 adds a sixth class, ``fcs_pulled`` (section Release 1.2).
When any bit is pending and no transfer is open, it moves the bits into a held word, clears them
and raises a request. The bank ORs the word into ``IRQ_STATUS`` when it sees the request and
acknowledges. Events that happen meanwhile collect in the pending bits for the next transfer.

A status bit is set at most 12 ``pclk`` plus 2 ``clk`` cycles after its event (``frame_done``:
after the frame's last beat leaves on ``m_axis``; a framing error: after the input stage takes the
beat that shows it), with ``clk`` at 943 ps, ``pclk`` at any period from 5 ns to 13 ns and neither
domain in reset. The worst case is an event that reaches the pending bits on the edge at which a
transfer starts and so travels in the next one. The bank answers each of the request's three
changes by the fourth ``pclk`` edge after it, counting a synchronizer's first stage that misses
the edge, and each answer of the core takes less than one ``pclk`` period (at most five ``clk``
cycles). With every first stage catching its edge the bound is 9 ``pclk`` plus 2 ``clk`` cycles.

Each side, after its own reset, treats a handshake that it finds open as void. The core waits
31 ``clk`` cycles after its reset and then until it sees the acknowledge low before it requests
again. The wait covers a request that the reset cut to a pulse of one to three cycles, which the
bank's synchronizer can still catch and answer up to two ``pclk`` periods later; it suffices
for ``pclk`` periods up to 13 ns, so also in ``shift`` mode. The bank acknowledges an event
request that it finds high without setting status bits, and serves a fetch request that it
finds high as a new one. A reset can therefore lose the events of one open transfer, and never
creates an event or blocks a later one.

Resets
------

Each reset pin passes through two flip-flops of its own clock. Every other flip-flop has a
synchronous reset or none (datapath registers behind a valid bit), because the kit's scan
flip-flops have no asynchronous reset. The minimum length is four cycles of the reset's own clock:
two for the synchronizer, whose first stage can miss an edge that comes with the reset's fall,
and one for the internal reset to clear every valid bit, handshake flag and counter, plus one of
margin. Nothing else needs the reset held: the other domain's side of each handshake closes by
itself (section Events). While a domain's internal reset is high none of its ports accepts a
transfer (interface, Resets). The handshake outputs are gated by the synchronized reset itself,
so that they are low in the cycle at whose end the logic behind them takes its reset.

Clocks and timing budgets
-------------------------

All timing is at SS, 0.63 V, 100 C with 5% on-chip variation on cells and nets, 10% on the
SRAMs, which have a typical view only, and hold is checked at FF as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period, setup and hold uncertainty
     - 943 ps, 30 ps, 8 ps
     - 10 ns, 30 ps, 8 ps
   * - ``pclk`` period, setup and hold uncertainty
     - 5 ns, 150 ps, 8 ps
     - 10 ns, 150 ps, 8 ps
   * - input delay ``s_axis_*``, ``m_axis_tready``, ``apb_*``
     - 380 ps, 470 ps, 2.25 ns
     - 
   * - output delay ``s_axis_tready``, ``m_axis_*``, ``pdaf_*``, ``apb_*`` and ``irq``
     - 380 ps, 470 ps, 330 ps, 2.25 ns
     - 
   * - port driver and load
     - ``BUFx4_ASAP7_75t_L``, 5 fF
     - same

In function ``pclk`` may run at any period from 5 ns, the target above, to 13 ns, with ``clk``
at 943 ps. The upper end is set by the core's wait after its reset, which covers a late
acknowledge only up to 13 ns (section Events).

Port delays count from the mean clock arrival at the registers, so the tree's insertion delay
does not enter them, and the registers at the ports must stay within the sign-off window of
that mean.

The logic budget of a ``clk`` stage is what remains of 943 ps after 30 ps of uncertainty, about
45 ps of flip-flop clock-to-output, 25 ps of setup, 5% OCV on the launch and capture tree
(about 30 ps at 300 ps of insertion) and about 30 ps of skew: about 780 ps. The 5% late derate
applies to the data path too, so clock-to-output, logic and wires together have about 740 ps.
We plan 650 ps of logic, which leaves about 90 ps for wires. An input pin has ``943 - 380 - 30`` = 533 ps to its register, and
an output register has ``943 - 470 - 30`` = 443 ps to the pin; both are single wires with a
buffer.

The SRAM's typical figures scaled by the library's SS to TT ratio (about 1.45) give about
310 ps of access and 70 ps of setup. The read path is the access plus a short wire to the
capture register, and the wire from the capture register to the window gets a cycle of its own.
These SRAM figures are estimates. The SRAM clock pins are clocked early, so that macro input hold
is met by skew instead of hold buffers. The macro's 50 ps hold, the 8 ps hold uncertainty and a
10 ps repair margin need about 37 ps more than the register and its inverter give at FF, so the
tree aims at 45 ps at FF, which is about twice that at SS. Register-to-SRAM setup pays for it out
of more than 600 ps to spare.

``m_axis_tready`` is the one input that acts in the cycle in which it arrives: a beat taken at an
edge must be replaced at that edge, so the pin chooses between holding the port registers and
loading them from two staging registers that hold the next beats. Both choices come straight
from flip-flops, and the buffer's pointers follow one cycle later from a registered copy of the
pin. It has ``943 - 470 - 30`` = 443 ps for that fan-out of about 25 flip-flops.

Crossings
~~~~~~~~~

Only these signals cross between ``clk`` and ``pclk``, and each goes through two flip-flops
(``rmsc_sync``) or is held stable by a handshake whose control goes through them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Scheme
   * - fetch request, event request
     - clk to pclk
     - two-stage synchronizer
   * - fetch acknowledge, event acknowledge, ``fetch_due``
     - pclk to clk
     - two-stage synchronizer
   * - committed copy
     - pclk to clk
     - stable from one ``pclk`` cycle before the acknowledge rises until it falls, captured when
       the synchronized acknowledge rises; bounded to one ``pclk`` period
   * - event word
     - clk to pclk
     - held while the request is high, captured when the synchronized request is seen; bounded
       to one ``pclk`` period
   * - ``rst_n``, ``presetn``
     - pin to own clock
     - two-stage synchronizer

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. In ``shift`` mode ``scan_en`` is high and both clocks run at
100 MHz. The 16 chains stay within one clock domain, are stitched by placement, and never end on
a synchronizer's first stage. Clock gates are the kit's ``ICG`` cells behind ``rmsc_clock_gate``,
with the test enable on ``scan_en``. They gate the capture registers, the write staging and the
pipeline stages by their valid bits.

Size
----

The first estimate by unit is 4,500 cells for the line buffer, 2,500 for the window former,
3,000 for the corrector, 12,000 for the gradient unit with ``GRAD_TERMS`` = 8, 2,500 for the
direction choice, 10,000 for the interpolator and its alignment registers, 2,500 for the input
and output stages and 3,000 for the register bank and crossings: about 40,000 synthesized cells,
and 47,000 placed with the tree and repair buffers. Each gradient term is worth about 1,200
cells. ``GRAD_TERMS`` is set from the first placement so that the placed count (standard cells
without taps, fill or decap) comes nearest to 47,000. The measured counts are in the run table.

The first synthesis gave 45,505 cells with ``GRAD_TERMS`` = 8, of which 10,824 flip-flops. With the
clock gates that synthesis infers from the register enables (1,492 gates over 9,861 bits), the
enable multiplexers go, and the netlist has 33,871 cells. The first placements then gave 35,771
placed cells (6,741 um2) with 8 terms and 37,178 (6,978 um2) with 10, about 700 cells and
120 um2 per term. Every value in the range leaves the block below 47,000, so ``GRAD_TERMS`` is 10,
the nearest. The block is so about a fifth smaller in cells than planned. The outline was first
derived from that placement's 6,978 um2. The clock tree, hold repair and port buffers then add
about 570 um2, so at RTL freeze the outline was derived again from the routed block's 7,549 um2:
a core of 29,097 um2 in a bounding box of 191.3 um by 176.6 um, with a notch of 63.6 um by
70.5 um.

Utilization is the placed cell area over the core less the macro footprints. The eight line
SRAMs are 16.72 um by 84 um (1,404 um2) and the direction SRAM 16.72 um by 42 um (702 um2), so
the macros take 11,937 um2. At 44% with about 6,000 um2 of cells the free area is about
13,600 um2 and the core about 25,600 um2. An L of 168 um by 176 um less a notch of 56 um by 70 um
(a third of the width and 40% of the height) gives 25,648 um2. These figures are recomputed from
the first placement and frozen at RTL freeze.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West wall, x from 0 to 83 um
     - the eight line SRAMs in four columns of two, N and FN, with 8 um pin channels between
       the first and second and between the third and fourth columns; the two middle columns
       stand back to back; the channels hold the capture registers, selection and write buffers
   * - Gap through the wall at mid-height, 8 um
     - the pixel input pins and their wires only
   * - Middle, east of the wall and south of the notch
     - input stage at the south-west corner, window former at the west side, gradient and
       interpolation datapaths around it, direction choice between them, output stage at the
       south edge
   * - North strip, between the wall and the notch
     - register bank and crossings; the direction SRAM in its north-east corner, pins facing west

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Pins
   * - West, in the gap through the wall
     - ``s_axis_*``
   * - South, under the middle
     - ``m_axis_*``, ``clk``, ``rst_n``
   * - North, west of the notch
     - ``apb_*``, ``pclk``, ``presetn``, ``irq``
   * - Notch inner edges
     - ``pdaf_*``
   * - East, below the notch
     - ``scan_*``

The middle holds about four fifths of the standard cells in less than two thirds of the free
area and congests first. It is planned at about 52% in the base revision and 59% in the final
one, whose extra logic lands there, and is held to a density budget by the project's floorplan
check. The power grid has M1 and M2 rails, an M5 and M6 mesh, and upper
straps with the block's supply pins on M8. Signals route on M1 to M7.

Throughput
----------

The workload figure is the number of output pixels of a frame of 3,072-pixel lines divided by
the cycles from its first to its last output beat, with the input always valid and the output
always ready. A line takes ``W / 2 + 2`` steps, so the figure is ``3072 / 1538`` = 1.997 within a
frame, against a goal of at least 1.99. It covers 50-megapixel capture at 30 frames per second
with stripe overlap and blanking: 1.5 Gpixel/s against 2.1 Gpixel/s available.

RTL freeze
----------

The base revision's RTL is frozen as signed off (the sign-off run in the run records). From there
on an RTL change needs a reason from a report, a review finding or a failing test, and the final
revision's changes come as patches applied to a copy. The outline is fixed with it: a die of
191.268 um by 176.58 um (33,774 um2 of bounding box) with the notch of 63.558 um by 70.47 um in
the north-east, sized from the routed block's 7,549 um2 of cells at 44% of the L core less the
macros.

Final revision
--------------

The final revision (level ``rmsc_final``) adds false-color suppression behind the interpolator
with two registers for it, and moves the assembly of the line SRAMs' write words into the banks.
The sections above describe the base revision, and the final revision is the same in all that
this section does not name. Its RTL is the base's with patches applied to a copy (section RTL
freeze). It keeps the base's outline, pins and macro placement, and its utilization on the L less
the macros is planned at about 48%, with the middle at about 59% (section Floorplan).

False-color suppression
~~~~~~~~~~~~~~~~~~~~~~~

A rebuilt red or blue pixel takes its value from a color difference along its final direction.
Where the direction is wrong across fine detail, the estimate can show a color that the nearest
quad of that color does not have. The suppression compares how far the estimate lies from the
local green with the spread of that quad. Where the distance is large against the spread, it
pulls the pixel halfway towards the quad's average.

Only a rebuilt chroma pixel is suppressed, that is a pixel whose ``T`` is red or blue and differs
from ``Q``. Every other pixel (``T`` equal to ``Q``, or ``T`` green) leaves as in the base
revision. For a suppressed pixel, ``V`` is the value that the interpolator gives it and ``P`` its
own corrected value, as in section Interpolation.

- The guided green ``G`` is ``P`` when ``Q`` is green. Otherwise ``Q`` is the other chroma, and
  ``G`` is the first pixel of the final direction's sector whose raw color is green, in the sector
  order of section Interpolation. This is the rule that gives ``S`` for a green target.
- The reference quad is the 2x2 raw quad of color ``T`` whose centre is nearest to the pixel.
  Its spread ``D`` is the largest of its four values less the smallest, and its average is
  ``A = (sum of the four + 2) >> 2``, rounded half up.
- The pixel is pulled when ``K`` (``FCS_THRESH`` bits 7:0) is not zero, ``FCS_CTRL.bypass`` is
  low and ``16 * |V - G| > K * D``.
- A pulled pixel leaves as ``V' = (V + A + 1) >> 1``, halfway towards the average and rounded
  half up. Any other pixel leaves as ``V``.

``K`` is an unsigned multiple in steps of 1/16 (format U4.4, 0 to 15.9375), so the test reads
``|V - G| > (K / 16) * D``. It is made exactly in integers, and equality does not pull. With a
flat quad (``D`` = 0) every ``V`` other than ``G`` is pulled. ``V`` and ``A`` lie in 0 to 1023,
so ``V'`` does too and needs no saturation.

``G`` and the four quad values are window values, taken from the pair's window as the
interpolator takes ``S`` and ``H``, with raw sites replaced and border copies as in the window.
The reference quad is unique for every phase and depends on ``(r mod 4, c mod 4)`` alone. It lies
at most two rows and two columns from the pixel, so it is inside the window for both pixels of
the pair. An offset (dr, dc) is window row ``4 + dr``, and window column ``4 + dc`` for pixel 0 and
``5 + dc`` for pixel 1.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 16 16 20

   * - ``(r mod 4, c mod 4)``
     - ``Q``
     - ``T``
     - Suppressed
     - Quad rows (dr)
     - Quad columns (dc)
     - ``G``
   * - (0, 0)
     - G
     - G
     - no
     - 
     - 
     - 
   * - (0, 1)
     - G
     - R
     - yes
     - 0, 1
     - 1, 2
     - ``P``
   * - (0, 2)
     - R
     - G
     - no
     - 
     - 
     - 
   * - (0, 3)
     - R
     - R
     - no
     - 
     - 
     - 
   * - (1, 0)
     - G
     - B
     - yes
     - 1, 2
     - 0, 1
     - ``P``
   * - (1, 1)
     - G
     - G
     - no
     - 
     - 
     - 
   * - (1, 2)
     - R
     - B
     - yes
     - 1, 2
     - -2, -1
     - first green of the sector
   * - (1, 3)
     - R
     - G
     - no
     - 
     - 
     - 
   * - (2, 0)
     - B
     - G
     - no
     - 
     - 
     - 
   * - (2, 1)
     - B
     - R
     - yes
     - -2, -1
     - 1, 2
     - first green of the sector
   * - (2, 2)
     - G
     - G
     - no
     - 
     - 
     - 
   * - (2, 3)
     - G
     - R
     - yes
     - -2, -1
     - -1, 0
     - ``P``
   * - (3, 0)
     - B
     - B
     - no
     - 
     - 
     - 
   * - (3, 1)
     - B
     - G
     - no
     - 
     - 
     - 
   * - (3, 2)
     - G
     - B
     - yes
     - -1, 0
     - -2, -1
     - ``P``
   * - (3, 3)
     - G
     - G
     - no
     - 
     - 
     - 

Six of the ten rebuilt positions are suppressed. Pixel 0 of a pair (even ``c``) can be suppressed
only on odd rows and pixel 1 (odd ``c``) only on even rows, so at most one pixel of a pair is.

As an example, take pixel (4, 9) with the final direction east and ``K`` = 0x50 (5.0). Its phase
is (0, 1), a red pixel rebuilt from a green quad, and it is pixel 1 of its pair. The interpolator
takes ``S`` = 700 at (4, 10) and ``H`` = 100 at (3, 10), and with ``P`` = 100 it gives
``V = 700 + ((100 - 100) >>> 1)`` = 700. ``Q`` is green, so ``G`` = ``P`` = 100. The reference
quad covers rows 4 and 5 and columns 10 and 11 and holds 700, 600, 600 and 600, so ``D`` = 100
and ``A = (2500 + 2) >> 2`` = 625. Because ``16 * 600`` = 9600 is more than ``80 * 100`` = 8000,
the pixel leaves as ``(700 + 625 + 1) >> 1`` = 663. With ``K`` = 0x60 (6.0) both sides are 9600,
and the pixel leaves as 700.

Line buffer write words
~~~~~~~~~~~~~~~~~~~~~~~

In the base revision the line controller assembles every 120-bit write word of the line SRAMs
itself, stages it, and sends it with its address on one bus to all eight banks. In the final
revision the line controller sends pairs instead, and each bank assembles its own words beside
its macro.

The line controller drives one narrow stream per bank. A step that takes an input pair of row
``n`` sends it on the stream of bank ``n mod 8``, and each corrected pair of row ``n - 1`` goes on
the stream of bank ``(n - 1) mod 8``, each with a valid bit and the position of the pair in its
word. The bank collects six pairs into a 120-bit word with the layout of section Line buffer, and
the line end closes a short last word. The finished word waits in the bank's two-entry staging
and goes to the macro in the first cycle in which that macro is not read. A bank's read capture,
pair selection, write assembly and staging all lie in its pin channel, and every macro input
still comes straight from a flip-flop there.

The change is made for the macro wall. With the base's bus, a 120-bit word and its controls
cross the wall to every bank. When the bank logic was fenced into the pin channels, about 2,260
nets had to cross the first macro column and its channel against 1,852 tracks (run
``pnr_freeze2`` in the run records), so the base revision leaves the banks unfenced. In the final
revision only eight narrow streams cross the wall towards the banks, as eight 20-bit streams come
back from them, and the banks can be fenced into their channels.

Every macro holds the same words at every read as in the base revision, so the change does not
show at the ports. The order rule of section Line buffer, Narrow stripes, counts ``D`` to the
latest write of a line. In the final revision that can be a line word in its bank's staging, and
``D + A`` must stay at 27 cycles or less there as well. A word now reaches its macro one cycle
later than in the base revision, and the ``narrow`` run at width 64 checks the order on the final
revision. At a line end the short last word can follow the word before it by two cycles (width
64: words 4 and 5), so a macro can take two writes within three cycles there. The macro is
single-ported and takes a write in any cycle without a read, so this is allowed, and reads still
win. Positions past a line's last pair in the short word hold other values than in the base
revision, and no step selects them.

In the layout each bank's cells are fenced into its half of the pin channel (55 sites), over the
whole height of its macro, through placement, and the fences are released before the clock tree,
so that the tree, hold and repair buffers take the room left between the banks' cells. The write-word registers, about 3,400 flip-flops and their logic,
move so from the middle into the channels. The channels' density budget rises from 50% to 70%
in the final revision (the middle's falls in use), and the floorplan check holds both.

Spare cells
~~~~~~~~~~~

The final revision waits on image-quality approval, and a fix after its tapeout must be possible
in metal alone. Spare cells therefore stand in every region that holds logic. They come in sets.
Each set has a tie cell whose low output drives every input of the set's gates and the D pin of
its flip-flops, and the gates' outputs are left open. A spare flip-flop is an ``SDFHx1`` clocked
from its region's domain like any other register, so the clock tree hangs it on a leaf net of
that region and balances it. Its scan input and output are links of a chain of the same domain,
and the chain listing names it, so a metal-only change needs no clock or scan work.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Set
     - Cells
     - Where
   * - full
     - 1 flip-flop, NAND2, NOR2, two INV, BUF, AOI21, OAI21, AOI22, OAI22, XOR2
     - the middle on a grid of 5 by 4 (21.4 um by 26.4 um), the north strip on a grid of 2 by 3
       with every other set on ``pclk``, and two sets at the input stage's corner east of the gap
       through the wall
   * - bank
     - 1 flip-flop, NAND2, NOR2, INV, BUF, AOI21, OAI21
     - three in each bank's strip of the pin channel, spread along its SRAM
   * - port
     - 2 flip-flops, NAND2, NOR2, INV, BUF
     - beside the register behind ``irq`` (``pclk``), ``s_axis_tready`` and ``m_axis_tvalid``
       (``clk``)

That is 55 sets with 58 flip-flops (53 on ``clk``, 5 on ``pclk``), 436 gates and 55 tie cells,
549 cells in all, about 1.1% of the block's cells. The sets are sized for three kinds of fix:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Kind of fix
     - Spares that it needs
     - Spares that stand there
   * - a new configuration or status bit, a changed reset value or read-back
     - a configuration bit lives in the working, committed, fetched, frame and unit copies, and a
       status bit in the pending bit, the event word and the status register: about 3 ``pclk``
       and 5 ``clk`` flip-flops and 30 gates over the north strip, the input stage's corner and
       the unit that uses the bit
     - north strip 3 ``pclk`` and 3 ``clk`` flip-flops with 60 gates, input corner 2 ``clk``
       flip-flops with 20 gates, and at least one more set in the unit's own region
   * - a changed condition, select or flag in a datapath stage
     - up to 4 flip-flops and about 40 gates within about 20 um
     - in the middle, four sets (4 flip-flops, 40 gates) within about 29 um of any point inside
       the grid (17 um at a grid cell's centre); in a channel, the three sets of the bank's strip
       and the three of the strip facing it, so four sets within about 28 um along the channel
       and 42 um at its ends
   * - a single-bit port inverted, gated or moved a cycle (``irq``, a valid or ready)
     - 2 flip-flops and a few gates beside the port's register
     - a port set beside each of ``irq``, ``s_axis_tready`` and ``m_axis_tvalid``

Both regions fall short of the datapath row's 20 um. Four sets within 20 um everywhere would take
a middle grid of about 8 by 7 and twice the channel sets, more than twice the spare cells of the
plan's 1%, and the channels' rows are nearly full against their density budget of 70%. Moving a
streaming port's data by a cycle moves 23 live flip-flops and is a change of all layers, so no
spares are kept for it. The layout run reports every spare with its region, clock, leaf clock driver and chain place (``make spares``),
and the integration notes give their places.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Decap cells go in after the clock tree and its repair, ahead of global routing, into free sites
next to the clock tree's leaf buffers, the clock gates and the densest logic, because the clock
edge draws its charge there. Each region takes its own amount. A region's clock network draws
the charge ``Q_clk`` once a cycle, within the edge, faster than the grid can refill the rails
near it. Holding that charge on explicit decap alone within a droop of 10% of VDD (70 mV) would
take ``C = Q_clk / 70 mV``. In the middle that is about 104 pF, some 9,400 um2 of decap cells and
more than its free sites. The idle cells' own capacitance, which has no Liberty figure, and the
grid carry most of the edge's charge, and we place a tenth of that need as decap in each region.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - Region
     - Clock network power (mW)
     - ``Q_clk`` per cycle (pC)
     - ``Q_clk`` / 70 mV (pF)
     - Stated decap (pF)
     - DECAPx4 cells
   * - middle
     - 5.43
     - 7.3
     - 104
     - 10.4
     - about 6,500
   * - north strip
     - 0.52
     - 0.70
     - 10
     - 1.0
     - about 620
   * - channels
     - 1.62
     - 2.18
     - 31
     - 0.03
     - about 20

The clock network powers are the final revision's workload run at release 1.0, summed by region
(``scripts/region_charge.py``), and ``Q_clk = P / (0.7 V x 1.06 GHz)``. The ``pclk`` network of the
north strip draws 0.64 pC at its own edges, less than ``clk``'s, which sets the north's amount.
The channels' rows are about 95% full after the tree and its repair, so they hold only what
their few free gaps take after every gap keeps four sites for the repairs after routing; their
amount is the flow's figure, far below a tenth of their need, and their edge charge is carried by
the grid. A DECAPx4 is taken at 1.61 fF, the estimate of ``scripts/decap_capacitance.py`` at the
typical corner without layout parasitics (the kit gives decap cells no Liberty view). It is an
estimate from the kit's predictive device models, good to some tens of percent: the slow and
fast corners read 15% less and 23% more, and the cell's own extracted wiring adds about 38%.
Decap is not counted in placed cells, utilization or region density. The ECO round takes out and
puts back fill cells only, by master name, and the flow then counts decap by region and fails
below these amounts. Decap is the first thing that a later change of all layers may take out to
make room.

Registers and reset values
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Register
     - Reset
     - Fields in the final revision
   * - 0x000
     - ``ID``
     - 0x524D0002
     - block identifier and revision 2
   * - 0x050
     - ``FCS_THRESH``
     - 0
     - 7:0: ``K``, U4.4, 0 turns the suppression off
   * - 0x054
     - ``FCS_CTRL``
     - 0
     - 0: ``bypass``, 1 turns the suppression off whatever ``K`` is

Both are configuration registers. They read back what was written (their field bits only), and
they travel in the committed copy and the frame copy like the others. The suppression stage
takes its own copy of them from the frame copy at the frame's first output pair, as the direction
unit takes ``DIR_MARGIN``, ``DIR_CTRL`` and ``RESTART`` at ``win_sof``. So a commit in mid-frame
takes effect from the next frame whose first beat is accepted after the fetch (section
Configuration gives the one exception), and every frame is suppressed with its own copy, also with
frames back to back.

In the base revision both addresses are reserved, read zero and ignore writes. Both registers
reset to 0, and with ``K`` = 0 the final revision gives the base image bit for bit. A base driver
that leaves them alone or writes zeros there therefore gets the base image on the final
revision from reset. Such a driver sees ``ID`` read 0x524D0002. The suppression is on only for
a frame whose copy holds ``K`` other than zero with ``bypass`` low.

Latency and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

The suppression adds two pipeline stages between the interpolator and the output stage, on the
``out_*`` path of section Internal interfaces, and carries the flags with the pair. The quad's
spread and average, ``K * D`` and the green candidates are formed from the window while the
direction choice runs, so the two stages after the interpolator hold only the comparison and the
pull. The output buffer and its credits grow by the same two pairs, from 32 to 34, so the buffer still holds every pair in flight
and the window former never waits for ``m_axis_tready`` while a credit is free (section Output).
The stages never stall, so the throughput is that of the base revision, and each output pair
leaves later by the added stages. The phase-detect tap comes from the corrector and keeps its
timing.

Release 1.2
-----------

Release 1.2 (level ``rmsc_final_m1``) is a metal-only change of the final revision. It adds a
frame-level status of the false-color suppression, so that software can tell whether a frame
had any pixel pulled without comparing images. Everything that this section does not name is
as in the final revision, and its RTL is the final's with one more patch applied to a copy.

Pulled-frame event
~~~~~~~~~~~~~~~~~~

The suppression keeps a frame flag in the ``clk`` domain, which resets to 0. Every pixel that
it pulls in a valid pair sets the flag (section False-color suppression). With the pair that
carries ``out_eof`` it sends the flag to the core as a one-cycle event, ``fcs_pulled``, and
clears it. The flag sent then already holds a pull in that last pair. A pull in the next
frame's first pair on the same edge would start the new flag, but this cannot happen through
the ports, because the next frame's prefill lines lie between the two pairs (section Frame
sequence).

The event is a sixth event class beside ``frame_done`` and the four framing errors (section
Events). The core keeps pending bit 5 for it, the held event word is six bits wide, and the
word crosses to the bank by the same handshake. The bank ORs word bit 5 into ``IRQ_STATUS``
bit 5, which is sticky and cleared by writing 1, like bits 0 to 4. A write of 1 in the cycle in
which the bank sets the bit leaves it set. ``IRQ_ENABLE`` bit 5 enables it, and ``irq`` is the
registered OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits 0 to 5.

A frame sets the bit exactly when at least one of its pixels is pulled. A frame whose copy holds
``K`` = 0 or the bypass, or in which no pixel lies over the threshold, never sets it. With
``K`` = 0 the image and ``IRQ_STATUS`` are therefore those of release 1.1. Only ``ID`` differs,
and ``IRQ_ENABLE`` bit 5, which now holds what is written to it.

Order against frame_done
~~~~~~~~~~~~~~~~~~~~~~~~

A frame's bit 5 reaches ``IRQ_STATUS`` before its ``frame_done`` or with it. The frame's last
pair passes the suppression before it leaves on ``m_axis``, so ``fcs_pulled`` enters the
pending bits first. With ``m_axis_tready`` held high it comes five ``clk`` cycles before
``frame_done``. It then usually moves in a transfer of its own, and ``frame_done`` follows in
the next one, since pending bits collect while a transfer is open. If a transfer is already
open when ``fcs_pulled`` comes, both bits move together in the next. The next frame's bit 5
cannot come before this frame's ``frame_done``, because at least 94 of the next frame's pairs
must still pass the suppression when this frame's last beat leaves (a frame has at least 128
pairs and the output buffer holds 34).

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Bit 5
   * - Frame repaired after a framing error
     - The frame keeps its size (interface, Framing errors), and its zero fill passes the
       suppression like any other pixel, so the bit is set when a pixel of the repaired frame,
       fill included, is pulled. The testbench runs each framing error with ``K`` at 0, where
       the bit stays clear, and with ``K`` above 0, with and without pulls before the error.
   * - ``K`` or bypass changed between frames
     - The suppression takes ``K`` and the bypass per frame, from the frame copy at the frame's
       first output pair, so each frame's bit follows its own copy, also with frames back to
       back.
   * - ``rst_n`` alone in mid-frame
     - The frame is cut and its flag and pending bits are cleared, so neither bit 5 nor
       ``frame_done`` comes from it. The next frame starts with a clear flag.
   * - ``rst_n`` alone during the event transfers of a pulled frame
     - The open transfer's bits are all set or all lost (section Events), and the pending bits
       are dropped. ``IRQ_STATUS`` then holds 0, bit 5 alone or bits 5 and 0, never
       ``frame_done`` without bit 5. When another event's transfer is still open as the frame
       ends, bits 5 and 0 wait in the pending bits and travel together, so bit 5 never appears
       without bit 0.
   * - ``presetn`` alone in mid-frame
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` reset to 0. The core finishes the frame with its own
       copy, so a pulled frame still sets bits 5 and 0 after the reset.
   * - ``presetn`` alone during the event transfers of a pulled frame
     - The bank acknowledges a request that it finds open without setting status bits, and
       the bits set before the reset are cleared by it. ``IRQ_STATUS`` then holds 0, bits 5
       and 0, or ``frame_done`` alone when the reset fell in bit 5's own transfer.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Register
     - Reset
     - Fields in release 1.2
   * - 0x000
     - ``ID``
     - 0x524D0003
     - block identifier and revision 3
   * - 0x048
     - ``IRQ_STATUS``
     - 0
     - bits 0 to 4 as before, 5: ``fcs_pulled``
   * - 0x04C
     - ``IRQ_ENABLE``
     - 0
     - 5:0, one enable per status bit

Releases 1.0 and 1.1 are unchanged. The base revision reads 0x524D0001 and the final revision
0x524D0002 in ``ID``, and both have five status bits.

Release 1.3
-----------

Release 1.3 (level ``rmsc_lp``) has the function of release 1.2 bit for bit and draws less
power. Each SRAM's clock passes through a clock gate of its own, so a macro is clocked only in
the cycles that select it. The level is synthesized and laid out again from the 1.2 RTL with one
more patch. Its registers are those of release 1.2, and ``ID`` still reads 0x524D0003.

The saving rests on the SRAM timing views, which charge the clock pin's internal power at every
edge, whether ``ce_in`` is high or not. A memory that gated its clock by its select inside would
draw little on a deselected edge, and a gate in front of it would save far less.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``rmsc_line_sram``, ``rmsc_dir_sram``) holds an ``rmsc_clock_gate``,
``u_clock_gate``, whose output drives the macro's clock pin and nothing else. The gate's enable
is the wrapper's ``ce``, the same net as the macro's ``ce_in``. A line bank drives it from the
register ``macro_ce``, loaded with ``read | write``, and the direction unit from the register
``sram_ce``, which is set for a read request or a waiting write. The gate's latch is open while
the clock is low, so the macro sees a rising edge exactly at the edges at which ``ce_in`` is
high.

The RTL names an ``ICGx1``. The layout sizes it to ``ICGx5``, which drives the SRAM clock pin and
its wire within the view's transition limit, and places it beside that pin. The enable is then a
short wire without logic from the flip-flop that also drives ``ce_in``. It must settle before the
gate's clock rises, and that clock comes early (section Early SRAM clock), but the path still
keeps about half the cycle to spare at SS.

The register clock gates are those of release 1.2, with one change in the layout. Synthesis
gives an enable one gate for every few registers, and before the clock tree the gates of one
enable and one clock that stand within a 25 um square are merged into one, for up to 48
registers. Each register keeps its enable and its clock, so the function is unchanged, while the
free clock tree reaches 516 register gates instead of 1,764.

Function against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 every SRAM took every edge of ``clk``, and an edge with ``ce_in`` low changed no
stored word. In release 1.3 the edges with ``ce_in`` high still reach the macro, with the same
address, data and ``we_in``, and the others do not. Every write therefore lands at the same edge
as in 1.2, every stored word equals 1.2's after every edge, and every read returns the same word
at the same edge.

Only the read data after a deselected edge differ. The SRAM model makes them unknown (section
Macro model), while a gated SRAM keeps its last output word. No register loads them then. A line
bank's capture register loads only in the cycle after a read (``capture_enable``), and the
direction unit's word above only when ``read_returning`` shows that the last edge was a selected
read. Every register of the block, and so every output, follows release 1.2 bit for bit.

Test and start-up
~~~~~~~~~~~~~~~~~

The gates' test enable is tied low in the RTL and moves to ``scan_en`` after the floorplan, as
for every other gate (section Scan and clock gating). In ``shift`` mode the SRAMs are therefore
clocked at every edge, while ``ce_in`` and ``we_in`` come from registers on the chains, so a shift
can write into them. Release 1.2, whose SRAM clocks had no gate, did the same. No test reads the
SRAMs after a scan test.

Each gate's latch starts unknown, like that of every other clock gate. Until the reset has
cleared ``macro_ce`` and ``sram_ce``, the gated clock is unknown in each high phase, and the SRAM
models see edges with an unknown ``ce_in``, which write nothing, as the ungated clock of release
1.2 gave them. In the low phase after a select register is cleared the latch takes 0, and that
SRAM's clock then stays low until the first cycle that selects it.

Early SRAM clock
~~~~~~~~~~~~~~~~

The SRAM clock pins are clocked early so that macro input hold is met by skew (section Clocks and
timing budgets). Each pin must be at least 37 ps ahead of its input registers at FF, and the tree
aims at 45 ps. The gate puts its own delay between the tree and the pin, so in release 1.3 the
gate's clock input is hung early instead of the pin. It is taken from the part of the register
tree that no other gate drives, through a buffer of its own, at the net whose arrival puts the
SRAM pin the aimed advance ahead through the gate. The buffer stands beside that net and drives
the wire to the gate, which makes an early branch where a bank has no tree net of that arrival
nearby. The tree does not balance the gates as sinks, and repair keeps their size and place.

The tree steps stop when an SRAM clock pin is not on a gate of its own. On the routed block,
``make sram-clocks`` fails when a pin is not driven by a gate of its own or is less than 37 ps
ahead of its input registers at FF, and it reports the advance at SS and FF.

Internal interfaces
-------------------

These signals join the units and are named as here in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Width
     - Meaning
   * - ``win_valid``
     - 1
     - a window with an output pair, one cycle per producing step
   * - ``win_pixels``
     - 900
     - ``win_pixels[10*(10*i+j) +: 10]`` is window row ``i`` (0 oldest, 4 centre, 8 newest) and
       column ``j`` (0 to 9; pixel 0 of the pair is at column 4, pixel 1 at column 5), raw
       sites already replaced
   * - ``win_row``
     - 14
     - output row of the pair
   * - ``win_col``
     - 12
     - column of pixel 0 (even)
   * - ``win_sof``, ``win_eol``, ``win_eof``
     - 1 each
     - first pair of the frame, last pair of a line, last pair of the frame
   * - ``win_cfg_dir``
     - 24
     - frame copy's ``DIR_MARGIN`` (11:0), ``vbias`` (19:12), ``conf_shift`` (23:20), for the
       direction unit to load at ``win_sof``
   * - ``win_restart``
     - 12
     - frame copy's ``RESTART``
   * - ``out_valid``, ``out_data``, ``out_sof``, ``out_eol``, ``out_eof``
     - 1, 20, 1, 1, 1
     - output pair from the interpolator to the output stage, ``out_data`` = pixel 1, pixel 0;
       the flags as on the window bus
   * - ``credit_return``
     - 1
     - one pulse per pair that leaves the output buffer
