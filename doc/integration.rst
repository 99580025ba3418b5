Gigue-RMSC integration notes
============================

Gigue-RMSC is delivered to the ISP top as one hard block, ``rmsc``, laid out flat in ASAP7 with
its nine SRAMs inside. The ISP places two copies, one per camera pipe. Each copy has an L-shaped
outline whose notch in the north-east belongs to the phase-detect statistics block, which takes
the tap across the notch's inner edge. These notes give what the top needs to place, route,
supply and time the block. Ports, registers and their behaviour are in the Gigue-RMSC interface,
and the budgets are derived in the Gigue-RMSC specification, section Clocks and timing budgets.

Every measured figure below, except in section Revisions, comes from run ``pnr`` on the frozen
outline: the routed base revision after its ECO round (the final DEF, GDS, netlist, parasitics and database of that run), and the
views that ``make views-files`` wrote from them. Figures marked as estimates rest on the SRAMs'
typical-only views.

Views
-----

``make views`` runs the flow to its final stage and writes the views into ``build/views/``, and
``make views-files`` writes them from the final files as they stand. After ``make eco`` those are
the files of the ECO-mended block. ``make views-check-bad`` shows that the checks of section
Checks fail on wrong views.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - File
     - Contents
     - Source
   * - ``rmsc.gds``
     - layout of the block, cells and SRAMs merged
     - copy of the flow's final GDS
   * - ``rmsc.v``
     - netlist of the routed block, without fill and tap cells
     - copy of the flow's final netlist
   * - ``rmsc.spef``
     - parasitics of the routed block
     - the flow's own extraction
   * - ``rmsc.sdc``
     - functional constraints of the block, in ps and fF
     - the routed block's SDC without its ``set_driving_cell`` lines
   * - ``rmsc.lef``
     - abstract: outline, pins and obstructions
     - the router's abstract, with its obstructions cut to the L and its pins' access strips
   * - ``rmsc_ss.lib``, ``rmsc_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - the router's timing model, one session per corner

The platform has one set of extraction rules, so the same SPEF serves both corners. Each timing
model was written in a session that had only its own corner's libraries loaded. A fast model
written with both corners loaded kept the slow corner's least periods (943.0 ps for ``clk`` and
766.6 ps for ``pclk``, against 588.8 ps and 482.0 ps), although its port arcs came out equal. The
models were written from ``rmsc.sdc``, which has no driving cells, because a driver on the clock
ports would be counted into every arc.

``rmsc.sdc`` keeps the block's port delays as the sign-off reads them. They refer to the clock
pin of a register near the mean clock arrival (``-reference_pin``), which exists in ``rmsc.v``,
so the file serves for timing the block alone or flat under its instance path. It does not apply
to a top that uses the Liberty model, which has its own arcs (section Clocks and timing).

Outline
-------

Coordinates are in um from the lower-left corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die polygon
     - (0, 0), (0, 176.58), (127.71, 176.58), (127.71, 106.11), (191.268, 106.11),
       (191.268, 0)
   * - bounding box
     - 191.268 by 176.58, 33,774.1 um2
   * - area of the L
     - 29,295.2 um2
   * - notch
     - x from 127.71 to 191.268, y from 106.11 to 176.58 (63.558 by 70.47, 4,478.9 um2)
   * - core polygon
     - (0.27, 0.27), (0.27, 176.31), (127.44, 176.31), (127.44, 105.84), (190.998, 105.84),
       (190.998, 0.27), the die polygon inset by 0.27 um

LEF has no L-shaped ``SIZE``, so the abstract's ``SIZE`` is the bounding box. Its obstructions
cover the L alone, on every layer from the wells to M8. The notch is free on every layer, and M9
and Pad are free over the whole block, since the block has no shape there. A placer or an
overlap check that works from ``SIZE`` can still take the notch for part of the block, so the
statistics block should be placed by hand and fixed. That case has not been tried.

The tap's pins stop 0.1 um short of the notch's edge, because the block's own router took the
notch for an obstruction. The abstract therefore leaves a strip open on M5 from each tap pin to
the notch's edge, 0.1 um deep and 0.168 um wide (the pin and 0.072 um on each side, which is the
spacing that M5 needs to wide metal). The top's wire enters the strip to reach the pin. One strip
holds metal of the block other than its pin: beside ``pdaf_data[2]`` the M5 pad of a via on the
next track reaches 0.009 um past the end of the pin (x from 132.864 to 132.888, y from 106.01 to
106.019). The abstract keeps that pad under an obstruction, so that the top's router keeps its
spacing to it. Every other strip is free of metal but its pin's.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - Master
     - Lower left (um)
     - Orientation
   * - ``g_bank[0].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 0.27, 0.288
     - FN
   * - ``g_bank[1].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 0.27, 92.304
     - FN
   * - ``g_bank[2].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 24.99, 0.288
     - N
   * - ``g_bank[3].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 24.99, 92.304
     - N
   * - ``g_bank[4].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 42.21, 0.288
     - FN
   * - ``g_bank[5].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 42.21, 92.304
     - FN
   * - ``g_bank[6].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 66.93, 0.288
     - N
   * - ``g_bank[7].u_bank.u_sram.u_macro``
     - ``fakeram_256x128``
     - 66.93, 92.304
     - N
   * - ``u_direction.u_dir_sram.u_macro``
     - ``fakeram_256x64``
     - 110.72, 134.304
     - N

Pins
----

Signal pins are 0.2 um deep, on the edge that the table gives. M4 and M5 pins are 0.024 um wide
and M7 pins 0.032 um. Positions are the pins' centres along the edge, in um.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Edge
     - Ports
     - Layer
     - Along the edge
   * - west (x = 0)
     - ``s_axis_tdata[31:0]``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tvalid``
     - M4
     - y from 85.788 to 90.780, in the gap through the SRAM wall
   * - south (y = 0)
     - ``m_axis_tdata[31:0]``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tuser``,
       ``m_axis_tvalid``, ``clk``, ``rst_n``
     - M5
     - x from 133.308 to 140.796 (``clk`` at 137.244, ``rst_n`` at 137.340)
   * - north (y = 176.58)
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - M5 and M7
     - x from 85.164 to 109.212 (``pclk`` on M7 at 108.816), west of the notch
   * - notch, south side (y = 106.11)
     - ``pdaf_data[31:0]``, ``pdaf_valid``
     - M5
     - x from 128.940 to 189.420, ending at y = 106.01, through the access strips
   * - east (x = 191.268)
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4
     - y from 1.788 to 104.316, below the notch

The tap's pins are all on the notch's south side. No pin stands on the notch's west side.

Supply
------

``VDD`` and ``VSS`` are pins on M8: horizontal straps 1.6 um wide, at a pitch of 10.8 um for each
net. The lower edges of the ``VSS`` straps lie at y = 0.47 + 10.8 k (17 straps) and those of
``VDD`` at y = 3.67 + 10.8 k (16 straps). Below the notch the straps run from x = 0.27 to
190.998, and in the north arm both nets end at x = 126.71. Inside, the grid has M1 and M2 rails,
an M5 and M6 mesh at 5.4 um and M7 straps at 10.8 um. The top drops its M9 mesh onto the M8
straps, since M9 is free over the block. With straps of 1.6 um at 10.8 um on M9, OpenROAD's grid
generator put 252 vias onto the ``VDD`` straps and 264 onto the ``VSS`` straps, and each net
came out in one piece. With M9 obstructed over the block, as in the router's own abstract, it
refuses the connection (PDN-0006).

The IR-drop limit of 3% per rail at SS is shared between the block and the top, because their
drops add. The block's own drop on the frozen outline, fed at the M8 supply pins on the workload,
comes from the whole sign-off of this layout (see the run records). That figure is an estimate,
because the SRAMs' power rests on their typical-only views, and the sign-off adds a fixed 3 mW for
each 256x128 SRAM and 2 mW for the 256x64 one on top of what those views give (26 mW of the
77.0 mW in run ``m1_2``, see the power record of release 1.2). The top's share is what the limit
leaves of it.

Clocks and timing
-----------------

Both clocks enter on pins of the block and are buffered inside. They are asynchronous to each
other. The block's budgets count from the mean clock arrival at its registers, so the top sees
them shifted by the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 24 24

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Mean register arrival after the pin, SS / FF
     - Model's clock tree delay at a sharp edge, SS / FF
   * - ``clk``
     - 943 ps
     - 30 ps, 8 ps
     - 265.9 ps / 161.5 ps
     - 144 to 280 ps / 94 to 180 ps
   * - ``pclk``
     - 5 ns (any period from 5 ns to 13 ns in function)
     - 150 ps, 8 ps
     - 142.7 ps / 81.4 ps
     - 99 to 123 ps / 60 to 75 ps

The register arrivals come from the flow's final clock report, which includes the drivers that
the block's constraints put on the clock pins. That report was written before the ECO round, and
the same report made on the database after the round gives the same arrivals. The least ``clk``
delay of the model is that of the clock pin of ``g_bank[2]``'s SRAM, which the tree clocks early
on purpose. In shift mode both clocks run at 10 ns.

Port budgets
~~~~~~~~~~~~

All ports are registered next to their pins. The budgets of the specification, counted from
the mean register arrival, are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``m_axis_*`` and ``m_axis_tready``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``pdaf_valid``, ``pdaf_data``
     - ``clk``
     - 
     - 330 ps
   * - ``apb_*`` and ``irq``
     - ``pclk``
     - 2.25 ns
     - 2.25 ns

The budgets assume a ``BUFx4_ASAP7_75t_L`` driver on every input and 5 fF on every output. The
timing models include neither: the top's own drivers and loads take their place. Note that one
port register meets hold only with that driver's delay. Timed with sharp input edges and the
budgets' zero minimum input delay, as in the sessions that wrote the models, the first register
of the chain behind ``scan_in[7]`` misses hold by 5.7 ps at SS and 3.5 ps at FF. Every functional
input still meets hold then, ``s_axis_tdata[6]`` with the least slack (10.4 ps at SS, 1.9 ps at
FF). The models hold the exact requirement of each pin, so the top's own hold analysis finds
these. ``scan_en`` is held low in function and has no arc in the models. The scan ports carry a
token delay of 100 ps against the clock of their chain.

Timing models
~~~~~~~~~~~~~

The models' setup and hold checks carry the block's 5% on-chip variation. Their delay arcs are
nominal and take the top's own cell derate. For example, the latest ``clk`` to ``m_axis_tdata[0]``
at SS is 375.2 ps in the model, and 394.0 ps with the top's 5% late derate, where the block's own
path reads 393.6 ps. The table compares the arcs that ``checks/views_liberty.tcl`` reports, with
a sharp clock edge, 5 fF loads and no port delay, against the same ports' paths in the block,
timed in the session that wrote each model.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc (ps)
     - Model, SS
     - Block, SS
     - Model, FF
     - Block, FF
   * - ``clk`` to ``m_axis_tdata[0]``, latest, with 1.05
     - 394.0
     - 393.6
     - 229.3
     - 229.2
   * - ``clk`` to ``m_axis_tdata[0]``, earliest, with 0.95
     - 332.6
     - 332.7
     - 196.8
     - 196.9
   * - ``s_axis_tdata[0]`` setup to ``clk``
     - -125.2
     - -125.2
     - -80.3
     - -80.3
   * - ``s_axis_tdata[0]`` hold to ``clk``
     - 199.9
     - 199.9
     - 125.5
     - 125.5

The block's figures are derived from its paths: a setup is the data delay from the pin to the
register, less the capture clock's arrival, plus the register's setup time, and a hold is the
capture clock's arrival plus the hold time, less the data delay. A negative setup means that data
may arrive after the clock edge at the pin. The large input hold comes from the insertion delay,
so the top must clock ``rmsc`` early by about the model's clock tree delay, or pay for hold
buffers on every input.

Two figures differ from the block's own timing for known reasons. The fast model needs 124.7 ps
of hold on ``s_axis_tdata[6]`` (with a 33.5 ps data edge), where the block's path, timed on the
database after the ECO round with its own constraints and so with the BUFx4 on ``clk``, implies
134.1 ps. The driver's delay on the clock pin belongs to the top's tree and is not in the model.
The block's own path to ``m_axis_tdata[0]`` also gains 7.2 ps at SS (4.7 ps at FF) of common
clock path credit between the launching register and the budget's reference register. A capture
register at the top shares no clock path inside the block, so it gets no such credit.

The flow's final timing report was written before the ECO round. It gives the worst setup slack
as +52.1 ps at SS and one hold miss at FF, 3.5 ps on ``s_axis_tdata[8]`` with the BUFx4 driver.
The ECO round mended that miss with hold buffers, and its own report gives +52.1 ps of setup at
SS, +23.3 ps of hold at SS and +9.3 ps of hold at FF. The models were written from the database
after the round.

Tied outputs (the zero bits of ``m_axis_tdata`` and ``pdaf_data``) carry no arc and are marked
constant. The router leaves path exceptions with ``-to`` out of the models. In ``rmsc.sdc`` those
are the bounds on the crossings between ``clk`` and ``pclk`` inside the block, which no port arc
passes. The models give the cell an area of 19,233.0 um2, which is not the outline's area. The
slow model gives ``clk`` a least period of 943.0 ps, the clock's own period, although the block's
worst setup slack at SS is +52.1 ps. We have not found where the router takes that figure from.
Every path through an SRAM inside the block rests on the SRAMs' typical view with a 10% derate,
so the block's internal slack behind the models is an estimate, as is the early clock of the
SRAM pins.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized by two flip-flops of
their own clock inside the block (Gigue-RMSC interface, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - Reset
     - Clock
     - Minimum length
     - Timing at the pin
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles, 4.0 ns
     - its wire inside the block is bounded to one ``clk`` period; setup arc only
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles: 20 ns at a 5 ns ``pclk``, 52 ns at 13 ns
     - its wire inside the block is bounded to one ``pclk`` period; setup arc only

Each reset needs its clock running while it is held. A reset of one domain leaves the other
running.

Scan
----

The block has 16 scan chains of SDFH flops. These have only an inverting output, so every flop
inverts the bit that it passes on. Chains 0 to 13 shift on ``clk`` and chains 14 and 15 on
``pclk``, while ``scan_en`` is high. The layout flow stitches the chains and lists their order in
``scan_chains.tsv`` in the flow's results folder, one line per flop with its chain, clock,
position and instance name. Position 0 is the flop that ``scan_in`` drives, and the last position
drives ``scan_out``. A bit leaves a chain as many shift edges after it entered as the chain has
flops, inverted where that number is odd. The listing goes to the tester together with the
netlist of the same run.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Revision
     - ``clk`` chains
     - ``pclk`` chains
     - Scan flops
   * - base (run ``pnr``)
     - 14 of 738 to 739 flops
     - 2 of 352 flops
     - 11,049
   * - final (run ``pnr_final``)
     - 14 of 847 to 848 flops
     - 2 of 361 flops
     - 12,589

The final revision orders its chains again after the clock tree, by leaf clock net, so its
routed netlist and its listing differ from those of its placement. The order at placement is kept
in ``scan_chains_placed.tsv``. A listing must always be taken from the run whose netlist it goes
with.

``make scan-shift`` checks a listing against a netlist in simulation. It shifts a random pattern
through every chain and compares ``scan_out``, and at 64 shift edges it compares the output of
every flop, read by its instance name, with the bit that the flop's listed position holds. A
listing with two neighbouring flops swapped fails it, although such a chain still shifts as long
and as inverted as the listing says (``make scan-shift-bad``).

Revisions
---------

Both revisions are delivered. The final revision adds false-color suppression behind the
interpolator and assembles the line SRAMs' write words in each bank. It is re-implemented inside
the base's floorplan: ``make views-compare`` finds the same outline, the same 226 pins with the
same names, directions, layers and places, and the same obstructions outside the pins' access
strips in both abstracts, and the same 392 arcs on 224 pins in both revisions' models. Its views
are written by ``make views LEVEL=rmsc_final`` into ``build/final/views/`` with file names that
begin with ``rmsc_final``; the Liberty cell, the LEF macro, the netlist module and the GDS cell are
all ``rmsc`` in both, so the top takes either revision without an edit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base (``rmsc``, run ``pnr``)
     - Final (``rmsc_final``, release 1.1, run ``f11_9``)
   * - ``ID``
     - 0x524D0001
     - 0x524D0002
   * - 0x050, 0x054
     - reserved: read zero, writes ignored
     - ``FCS_THRESH`` (7:0) and ``FCS_CTRL`` (0: bypass), reset 0, configuration registers
   * - output latency
     - 
     - two ``clk`` cycles more; throughput unchanged (1.9977 pixels per cycle)
   * - placed cells, cell area
     - 42,992, 7,537 um2
     - 47,253, 8,385 um2 (decap not counted)
   * - power at SS on the workload (estimate)
     - 75.4 mW
     - 77.0 mW
   * - setup slack SS, hold slack FF
     - +57.1 ps, +8.8 ps
     - +70.9 ps, +5.4 ps
   * - mean ``clk`` arrival at the registers, SS / FF (sign-off)
     - 267.7 / 163.3 ps
     - 271.7 / 166.3 ps
   * - mean ``pclk`` arrival, SS / FF (sign-off)
     - 143.3 / 81.8 ps
     - 141.7 / 80.8 ps
   * - IR drop at SS (estimate)
     - 2.00%
     - 0.66%
   * - spare cells
     - none
     - 436 gates, 58 scan flip-flops and 55 tie cells (``spare_*``) in every region
   * - decap
     - none
     - 7,118 DECAPx4 (``decap_*``), 11.4 pF estimated
   * - M5 straps over the channels' west rail ends
     - none
     - one VDD and one VSS strap in the west channel, one VSS strap in the east one

A driver written for the base runs the final revision from reset and gets the base's image bit
for bit, since both new registers reset to zero and a threshold of zero turns the suppression off.
It must accept revision 2 in ``ID``. Values that a final driver committed stay until they are
written again or the block is reset.

The two revisions' models differ as follows (``build/final/views/work/compare.rpt`` of the
release 1.1 run from a clean clone of ``a185496``; each figure is the final's value less the
base's, at the model's table point where the difference is largest). The latest ``clk`` tree
delay moves by up to +11.5 ps at SS and +8.6 ps at FF, and the ``pclk`` tree delay by up to
-3.6 ps at SS. The mean ``clk`` arrival at the port registers, which the block's budgets count
from, is 4.0 ps later at SS and 3.0 ps later at FF than the base's in the sign-off's figures.
Both revisions now drive ``s_axis_tready`` from a BUFx2; its clock-to-output differs by up to
-73.7 ps at SS. On the streaming ports the largest differences at SS are setup -41.4 ps and hold
+36.7 ps (``s_axis_tvalid``), and -28.0 to +32.5 ps on ``m_axis`` clock-to-output; on the tap,
-143.5 ps on the latest clock-to-output of ``pdaf_valid``. At FF the same arcs move by -26.8,
+25.0, -5.2 to +15.7 and -93.6 ps. The APB ports move by up to -238.0 ps on clock-to-output
(``apb_pready``) and -113.4 ps on setup, against a budget of 2.25 ns. The scan ports have a port
buffer of their own in the final revision, which moves their clock-to-output arcs by up to
+120.7 ps, their setup and hold by up to +148.9 and -131.4 ps (``scan_in[2]``) and their output
transition by up to -204.3 ps at SS. Both revisions meet the same port budgets in their sign-off,
but a top timed with the base's models should still be timed again with the final's.

Release 1.1 against release 1.0 of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision was laid out again for release 1.1 with its spare cells, decap and the
channel straps. Its LEF abstract is byte for byte the one of release 1.0, so the top's
floorplan and routing stand as they are. Its timing models differ on every arc (each figure is
1.1's value less 1.0's at the table point where the difference is largest, from
``checks/views_compare.py`` on the views of run ``f11_9`` against those of the release 1.0 clone
of ``57c8003``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - SS
     - FF
   * - ``clk`` tree delay, latest
     - +10.8 ps
     - +8.4 ps
   * - ``s_axis_tready``, clock to output
     - +90.2 ps at the smallest load, -110.7 ps at the largest; output transition up to +179.5 ps
     - +44.0 and -57.1 ps; transition up to +96.3 ps
   * - ``s_axis_tdata``, setup and hold
     - -55.0 and +49.3 ps
     - -27.6 and +24.8 ps
   * - ``m_axis_*``, clock to output and transition
     - +17.7 and +20.0 ps
     - +10.3 and +23.9 ps
   * - ``pdaf_*``, latest clock to output
     - -56.3 ps (``pdaf_valid``)
     - -29.0 ps
   * - APB, clock to output, setup and hold
     - +43.1, +49.6 and -25.0 ps
     - -18.3, +25.1 and -11.9 ps
   * - ``irq``, clock to output
     - -36.2 ps
     - -15.5 ps
   * - scan ports, clock to output, setup and hold
     - +74.9, +136.3 and -124.8 ps
     - +46.3, +56.3 and -51.0 ps

``s_axis_tready`` is driven by a BUFx2 port buffer again, as in the base, where release 1.0 had a
BUFx3: a top that closed hold on that port with the 1.0 models must time it again. The hold
requirement on ``s_axis_tdata`` grows by up to 49.3 ps at SS. Every port still meets the
specification's budgets in the sign-off. A top timed with the 1.0 final's models should be timed
again with 1.1's.

Spare cells and decap of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix after the final revision's tapeout is made in metal only, with its spare cells. Every
spare is named ``spare_SET_CELL``, where ``SET`` is ``middle_N``, ``north_N``, ``input_N``,
``bank_B_N`` or ``port_PORT``. Each set has one tie cell (``spare_SET_tie``, net
``spare_SET_low``) on every gate input and on the D pins of its flip-flops, and the gates' outputs
are open. A spare flip-flop (``spare_SET_flop_K``, an ``SDFHx1``) hangs on a leaf clock buffer of
its region and is a link of a scan chain of its clock. An ``SDFHx1`` has no Q output. Its only
output is QN, and that net is also the chain's link to the next flop. A change therefore takes D
off the tie net and adds the new loads to the QN net, whose driver and chain stay as they are,
so the tester's chain listing does not change. The flop then normally stores the inverted value
of its register, so that QN reads the register, and the gates before D give the inverted next
value. A register without a reset is stored as it is instead, and its QN is read as the
complement, because the sign-off's register matching found no partner for the inverted copy of
such a register (release 1.2, event word bit 5). ``make spares LEVEL=rmsc_final`` writes the
listing of every spare (``spare_cells.tsv`` in the run's results: set, instance, cell, region,
place, clock, leaf driver, chain and position).

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Sets
     - Place
     - Gates
     - ``clk`` flip-flops
     - ``pclk`` flip-flops
     - Tie cells
   * - 20 full sets
     - middle, a grid of 5 by 4 from about (97, 13) to (182, 93) um
     - 200
     - 20
     - 
     - 20
   * - 6 full sets
     - north strip, 2 by 3 at x 97 to 120 um, y 117 to 164 um
     - 60
     - 3
     - 3
     - 6
   * - 2 full sets
     - input stage's corner, x 96 um, y 88 and 97 um
     - 20
     - 2
     - 
     - 2
   * - 24 bank sets
     - three in each bank's strip, y 14, 42 and 70 um (lower banks) and 106, 134 and 162 um (upper banks)
     - 144
     - 24
     - 
     - 24
   * - 3 port sets
     - beside the registers of ``irq`` (north strip), ``s_axis_tready`` (x 103 um, y 91 um) and
       ``m_axis_tvalid`` (x 161 um, y 7 um)
     - 12
     - 4
     - 2
     - 3
   * - all
     - 
     - 436
     - 53
     - 5
     - 55

The final revision has decap cells (``decap_N``, DECAPx4) beside its clock leaf buffers, clock
gates and densest logic: 6,476 in the middle, 623 in the north strip and 19 in the channels,
10.4, 1.0 and 0.03 pF by the specification's estimate (section Decoupling capacitance). They
carry only VDD and VSS. A later change of all layers may take them out first to make room. They
are not in the netlist, as fill is not.

Release 1.2, a metal-only change of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (level ``rmsc_final_m1``) adds a status bit that tells software whether the
false-color suppression pulled any pixel of a frame. It is made on release 1.1's routed final
block in metal only. Every cell keeps its master, place and orientation, and the fill stays.
Spare cells are connected into the logic, four input pins of existing cells are cut onto new
nets that spare gates drive, and only the nets that changed are routed again. The registers
change as follows (Gigue-RMSC interface, section Register map, and Gigue-RMSC specification,
section Release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Register
     - Reset
     - Change in release 1.2
   * - 0x000
     - ``ID``
     - 0x524D0003
     - revision 3, where release 1.1 reads 0x524D0002
   * - 0x048
     - ``IRQ_STATUS``
     - 0
     - bit 5, ``fcs_pulled``, set by a frame in which the suppression pulled a pixel, cleared by
       writing 1 like bits 0 to 4
   * - 0x04C
     - ``IRQ_ENABLE``
     - 0
     - bit 5 enables ``fcs_pulled``, and ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` over
       bits 0 to 5

Nothing else changes in function. With ``FCS_THRESH`` at 0 or the bypass set, bit 5 stays clear
and the image and ``IRQ_STATUS`` are those of release 1.1. A driver written for 1.1 must accept
revision 3 in ``ID``. It leaves ``IRQ_ENABLE`` bit 5 at 0, so ``irq`` behaves as before, but it
can read bit 5 set in ``IRQ_STATUS`` after a frame with a pulled pixel. Note that a driver which
writes ones to the unused bits of ``IRQ_ENABLE`` now enables bit 5 as well.

``make views LEVEL=rmsc_final_m1`` writes the views into ``build/final_m1/views/``, with file
names that begin with ``rmsc_final_m1``. The Liberty cell, the LEF macro, the netlist module and
the GDS cell are still ``rmsc``. No port and no cell moves, and the LEF of run ``m1_2`` is byte
for byte release 1.1's (run ``f11_9``). ``make signoff`` compares the two releases' views with ``make views-compare``
(``VIEWS_COMPARE_BASE=build/final/views/rmsc_final``,
``VIEWS_COMPARE_OTHER=build/final_m1/views/rmsc_final_m1``). The comparison requires the same
outline, the same 226 pins with the same names, directions, layers and places, the same
obstructions outside the access strips, and the same pins and arcs in the models. It reports the
timing differences in ``build/final_m1/views/work/compare.rpt`` without holding them. The APB
inputs' setup and hold arcs move, because new logic now lies between them and the read data
and the new bits, so a top timed with 1.1's models should be timed again with 1.2's. Against 1.1,
run ``m1_2``'s comparison passed with these largest differences:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Arc
     - SS
     - TT
     - FF
   * - setup, ``apb_pwrite``
     - +86.4 ps
     - +50.3 ps
     - +30.9 ps
   * - hold, ``apb_pwdata[5]``
     - +44.7 ps
     - 
     - +26.2 ps
   * - clock to output, ``apb_prdata[23]``
     - +0.6 ps
     - 
     - +0.3 ps

Every other arc moved by less, and the clock tree's delay by 0.23 ps at most. The block's own
sign-off holds these ports within their budgets of 2.25 ns.

The five spare flip-flops that the change uses keep their chain places, so the chain listing of
release 1.2 is that of 1.1, and they shift like any other link. Their captured values and those
of the cut registers follow the new logic, so the tester's patterns must be made again from the
1.2 netlist.

The change uses 32 spare gates and 5 spare flip-flops. What remains for the next metal-only
change is given below by region and clock (``scripts/spares_used.py`` on release 1.1's spare
listing and the change list). The middle counts include the input stage's corner and the port sets
of ``s_axis_tready`` and ``m_axis_tvalid``, and the north strip includes the port set of ``irq``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Region
     - Gates used
     - Gates left
     - ``clk`` flip-flops used
     - ``clk`` flip-flops left
     - ``pclk`` flip-flops used
     - ``pclk`` flip-flops left
   * - middle
     - 14
     - 214
     - 2
     - 24
     - 
     - 
   * - north strip
     - 18
     - 46
     - 1
     - 2
     - 2
     - 3
   * - channels
     - 0
     - 144
     - 0
     - 24
     - 
     - 
   * - all
     - 32
     - 404
     - 3
     - 50
     - 2
     - 3

The change takes its cells from sets ``middle_18``, ``middle_14``, ``middle_10`` and ``middle_7``
beside the suppression and the crossing unit, from ``north_0`` to ``north_4``, and the NAND2 of
``port_irq``. The flip-flops used are those of ``middle_18``, ``middle_7`` and ``north_3`` on
``clk`` and of ``north_0`` and ``north_4`` on ``pclk``. The north strip keeps the ``pclk``
flip-flops of ``north_2`` and ``port_irq`` (two) and the ``clk`` flip-flops of ``north_1`` and
``north_5``. For its one status bit, 1.2 took two ``pclk`` flip-flops, one ``clk`` flip-flop and
18 gates there, so the strip still holds the flip-flops that one more such bit needs. Every set
keeps its tie cell, and every tie net still holds spare pins, so all 55 tie nets stay
don't-touch. ``make spares-used`` writes the listing with a use column for each spare into
``build/final_m1/spares_used.tsv``.

Release 1.3, the low-power level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level ``rmsc_lp`` is the function of release 1.2 bit for bit, ``ID`` 0x524D0003 included, so a
1.2 driver runs it unchanged. It is synthesized and laid out again from the 1.2 RTL with each
SRAM's clock behind a clock gate of its own (Gigue-RMSC specification, section Release 1.3), and
it draws 52.8 mW at SS on the workload against 77.0 mW (``runs/power_1_3.rst``). Its views are
written by ``make views LEVEL=rmsc_lp`` into ``build/lp/views/`` with names that begin with
``rmsc_lp``. Its LEF equals the final's: ``make views-compare`` finds the same outline, the same
226 pins and the same obstructions, and the same 392 arcs on 224 pins, so it drops into the top in
the final's place. Its spare cells follow the final's plan (549 cells, ``make spares
LEVEL=rmsc_lp``), but they stand at other places and on other nets, so the metal-only change of
release 1.2 does not carry over to it.

The arcs differ from the final's as follows (``build/lp/views/work/compare.rpt`` of the views of
run ``lp_2``; each figure is the low-power level's value less the final's at the table point where
the difference is largest, at SS and then FF). The latest ``clk`` tree delay is 16.9 and 8.3 ps
shorter and that of ``pclk`` 8.1 and 5.6 ps longer; the mean ``clk`` arrival at the port registers
that the budgets count from is 2.7 and 2.3 ps later than the final's (``make figures``). On the
streaming ports setup moves by up to +70.2 and +34.2 ps and hold by -56.1 and -25.6 ps
(``s_axis_tdata``), ``m_axis`` clock-to-output by up to +73.8 and +43.0 ps (``m_axis_tvalid``) and
``m_axis_tready`` setup by +77.1 and +40.2 ps. The tap's latest clock-to-output moves by +133.9 and
+77.9 ps (``pdaf_valid``). The APB ports move by up to +155.0 ps on setup (``apb_paddr[5]``) and
+103.4 ps on clock-to-output (``apb_pready``) at SS, against a budget of 2.25 ns, and ``irq`` by
-36.8 ps. The scan ports move by up to -139.5 ps on setup and +117.6 ps on hold (``scan_in[2]``)
and -73.4 ps on clock-to-output at SS. Every port budget is met in the level's sign-off, but a top
timed with the final's models must be timed again with these.

Checks
------

``make views`` runs three checks on what it writes. ``make views-check-bad`` runs the first two on
the router's own abstract, which blocks the notch, and on the L without access strips, the
routing check on the L obstructed on M9 as well, and the abstract check on the L whose strips
leave the block's own metal open (made only where a strip holds such metal, as the one beside
``pdaf_data[2]`` does). It runs the third check on the slow model given as the fast one and on a
fast model written with both corners loaded. It passes only when every check fails on its bad
views.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Check
     - What it holds
     - Result on run ``pnr``
   * - abstract (``checks/views_check.py``)
     - the LEF as OpenROAD reads it equals its text; every DEF pin is in the LEF at its place;
       no obstruction lies outside the L; every open part of the L is a strip from one pin to the
       outside, and no metal of the GDS lies in its open part but its pin's; every signal pin is
       on the outline or on a strip
     - passed: 226 pins, 33 strips, one via pad under an obstruction
   * - routing (``checks/views_route.tcl``)
     - a top with the abstract and one buffer outside the outline for each signal pin routes
       with OpenROAD's detailed router with no violation; an M9 mesh of the top reaches both
       supply nets through vias onto the M8 straps
     - passed: 224 pins; 252 and 264 vias
   * - timing models (``checks/views_liberty.tcl``)
     - OpenSTA reads both models, one corner each, and finds the arcs above; the fast model's
       latest ``clk`` to ``m_axis_tdata[0]`` lies below the slow model's earliest, and its least
       period of ``clk`` below the slow model's
     - passed: 218.4 ps against 350.1 ps, 588.8 ps against 943.0 ps

Not checked: the drop of the top's mesh, the block mirrored or turned, the notch holding the
statistics block, and shift-mode timing, for which no model is written.
