Final revision for tapeout (release 1.1 layout runs)
====================================================

The final revision was laid out again with spare cells in every region, spare flip-flops on the
scan chains, decap before global routing, an ECO round that keeps the decap, and three more M5
straps over the channels' west rail ends. The specification's sections Spare cells and
Decoupling capacitance give the plan and the amounts. All runs used ``make eco
LEVEL=rmsc_final PNR_THREADS=4`` in ``build/pnr_final``, from the commits named below, and each
took about eight minutes from the netlist.

Spares
------

Run ``f11_1`` stopped in its first hook: the tie net of the first set was made dont_touch
before the set's pins were connected to it (``ODB-0373 Attempt to connect iterm to dont_touch net
spare_0_low``). The net is now made dont_touch after its set is whole.

Run ``f11_2`` placed the 55 sets after global placement, ahead of the scan stitch::

    spare: 436 gates and 58 flops in 55 sets, with 55 tie cells, 66.0 um2
    scan: 14 clk chains of 851 to 852 flops
    scan: 2 pclk chains of 363 to 364 flops
    scan: 12647 flops stitched, 7 synchronizer pairs kept together, 21103 um of chain wire

The placed floorplan check passed 12 of 12 (full scan: 12,647 scan flops on 16 chains). The
chains were ordered again after the tree with the spare flops among the others, and the scan
shift check passed on the routed netlist of run ``f11_8`` with every spare flop at its listed
place (``SCAN SHIFT PASS: 16 chains, 12647 flops``).

Decap
-----

The first placement of decap (run ``f11_3``) put each cell on its anchor and let the legalizer
move it, with every other cell locked. It moved cells up to 99 um and out of the channels, whose
rows were full, so the count by region failed::

    decap: channels after placement, 419 cells, 0.84 pF estimated, 5.00 pF stated
    FLOW CHECK FAILED: decap below the stated amount after placement

Runs ``f11_3`` to ``f11_6`` took a provisional 2 fF a cell and trial amounts, before the
estimate of ``scripts/decap_capacitance.py`` was in. From ``f11_4`` on, the flow finds the free
gap nearest each anchor itself, within 20 rows, and a gap keeps four sites free for the repairs
after routing. The channels still took only 222, 93 and 44 cells in runs ``f11_4`` to ``f11_6``,
and the check failed each time. In run ``f11_7`` (the specification's amounts with the
estimate) 13 of the channels' 32 cells landed in gaps of the next region, so a cell now goes only
into a gap of its anchor's region. Run ``f11_8`` placed::

    decap: middle, 6476 DECAPx4_ASAP7_75t_L round 1098 leaf buffers, 441 dense bins and 1011 clock gates
    decap: north, 623 DECAPx4_ASAP7_75t_L round 270 leaf buffers, 88 dense bins and 257 clock gates
    decap: channels, 19 DECAPx4_ASAP7_75t_L round 494 leaf buffers, 102 dense bins and 496 clock gates
    decap: 7118 cells, 0.86 um from their anchor on average, 47.25 um at most

The ECO round of run ``f11_8`` mended one hold miss at FF (-1.7 ps) with 40 cells new, resized or
moved. It took out 203,890 fill cells by master name and left every decap cell in place::

    decap: middle after the ECO round, 6476 cells, 10.40 pF estimated, 10.40 pF stated
    decap: north after the ECO round, 623 cells, 1.00 pF estimated, 1.00 pF stated
    decap: channels after the ECO round, 19 cells, 0.03 pF estimated, 0.03 pF stated

Its sign-off (``--record``) passed every check but ``design``, which failed on the bench's first
second-staging-entry probe (a ``bind`` into the line banks). The probe moved into a file that only
``make second-entry`` compiles (``111ceae``).

IR drop
-------

The sign-off's maps (``make ir-maps``) put the worst static drop of both revisions at the west
ends of the channel rows. In the west channel both M5 straps lie west of the rows, and in the east
channel the VSS strap covers only the first 90 nm of each rail, too little for a via, so the grid
gave 64 of its 312 rails a stack there. Those rails are fed from the next strap, 4.3 to 5.4 um
east, and a large clock buffer at a rail's west end sets the worst point (base: VSS 12.6 mV at
``clkbuf_3_2_0_clk`` in the east channel; run ``f11_8``: VDD 7.60 mV at ``clkbuf_leaf_9_clk`` in
the west channel). The base stays as released. The final's grid (``flow/final/pdn.tcl``) adds a
VDD and a VSS strap in the west channel and a VSS strap in the east one, 0.22 to 0.51 um into the
rows. The grid generator drops a strap of its own command without a message where it comes within
about 0.15 um of another net's strap, so the check after the grid (``flow/final/floorplan_done.tcl``)
fails unless every channel rail has a stack within 0.6 um of its west end. It failed on the base's
grid (872 rails) and passed on the final's (1,248 rails).

The straps were tried first in two scratch clones with ``f11_8``'s settings, without and with
the final's grid hook. The sign-off's ``ir`` read VDD 7.60 mV and VSS 7.40 mV before (both at
``clkbuf_leaf_9_clk`` in the west channel) and 4.15 mV (the direction SRAM's node) and 3.50 mV
after. On the layout with the straps, ``grid``, ``drc``, ``lvs``, ``routing``, ``macros`` and
``frozen`` passed; timing was not signed off there, and the straps came into the flow as run
``f11_9``.

Run ``f11_9``, with the straps, placed the same spare sets and decap, and its ECO round found
nothing to repair (slow setup +67.3 ps, fast hold +3.9 ps on the flow's extraction). The grid
check printed ``flow check: 1248 channel rails with a stack within 0.6 um of their west end``. Its
sign-off, recorded at ``5f9bec5``, passed every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 1180 s
   figures: ... cell_area_um2=8385 wire_length_um=3.5969e+05 power_mw=77.008 period_ns=0.943
            setup_slack_ns=0.070869 hold_slack_ns=0.005382 ...
   SIGNOFF PASS rmsc_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off unless named)
     - Base, 1.0
     - Final, 1.0
     - Final, ``f11_9``
   * - setup SS, hold SS, hold FF (ps)
     - +57.1, +23.4, +8.8
     - +53.7, +22.6, +8.8
     - +70.9, +21.7, +5.4
   * - mean ``clk`` arrival at the port registers, SS / FF (ps)
     - 267.7 / 163.3
     - 265.5 / 160.9
     - 271.7 / 166.3 (+4.0 / +3.0 against the base)
   * - mean ``pclk`` arrival, SS / FF (ps)
     - 143.3 / 81.8
     - 142.4 / 80.8
     - 141.7 / 80.8
   * - clock skew, port skew (ps)
     - 29.2, 11.0
     - 36.8, 13.2
     - 35.3, 15.0
   * - static IR drop, worst rail (% of 0.63 V)
     - 2.00 (VSS)
     - 1.16 (VSS)
     - 0.66 (VDD, at the direction SRAM)
   * - power on the workload at SS (mW)
     - 75.4
     - 76.6
     - 77.0
   * - placed cells, cell area (um2)
     - 42,992, 7,537
     - 47,037, 8,349
     - 47,253, 8,385
   * - utilization on the L less macros (floorplan check)
     - 43.9%
     - 48.7%
     - 48.9%
   * - density channels, middle, north (floorplan check)
     - 
     - 67.4%, 48.6%, 43.1%
     - 66.7%, 48.9%, 43.9%
   * - SLVT share (``scripts/cell_mix.py``)
     - 7.8%
     - 6.1%
     - 6.1%
   * - spare cells
     - none
     - 432 gates, 72 tie cells
     - 436 gates, 58 flip-flops, 55 tie cells
   * - decap (DECAPx4)
     - none
     - none
     - 7,118 (11.4 pF estimated)

The power rises by 0.4 mW with the spare flops' clock pins, and the setup slack by 17 ps with a
different placement. Hold at FF is 3.4 ps closer to zero, on a scan link as before.

Spares against the kinds of fix
-------------------------------

``make spares LEVEL=rmsc_final`` on run ``f11_9``:

.. code-block:: text

   spares: middle, middle, 200 gates / 20 ties / 20 clk flops
   spares: north, north, 60 gates / 6 ties / 3 clk flops / 3 pclk flops
   spares: input corner, middle, 20 gates / 2 ties / 2 clk flops
   spares: bank strips, channels, 144 gates / 24 ties / 24 clk flops
   spares: ports, middle, 8 gates / 2 ties / 4 clk flops
   spares: ports, north, 4 gates / 1 ties / 2 pclk flops

(lines joined here). Every spare flop hangs on a leaf clock buffer of its domain, 0.6 to
42.6 um away, and sits on a chain of its domain.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Kind of fix
     - Needs
     - Run ``f11_9`` gives
   * - new configuration or status bit
     - 3 ``pclk`` and 5 ``clk`` flops, 30 gates over north, input corner and the unit
     - north 3 ``pclk`` + 3 ``clk`` flops, 60 gates; input corner 2 ``clk`` flops, 20 gates;
       the unit's region at least one set more: met
   * - changed condition in a datapath stage
     - 4 flops and about 40 gates within about 20 um
     - middle: four full sets within about 29 um of a point inside the grid, further at its
       edges; channels: four bank sets within about 28 um along the channel, 42 um at its ends:
       short of 20 um in both
   * - single-bit port
     - 2 flops and a few gates beside the port's register
     - ``irq``, ``s_axis_tready``, ``m_axis_tvalid``: 2 flops and 4 gates each, 0.7 to 2.7 um
       from the leaf buffer: met

Triage
------

``scripts/timing_triage.py`` on run ``f11_8``'s sign-off and its own many-path runs (SS and FF
extraction of that sign-off) found no violation: 10,680 distinct hold paths near at SS (worst
+19.8 ps) and 21,538 at FF (worst +7.4 ps), and no setup path within the margin. Run ``f11_9``'s
sign-off lists no violation either.

Not checked: the triage's many-path runs on ``f11_9``; the four-state runs on the final netlist
of ``f11_9`` except ``final_short_words`` (they run in ``make signoff``).

Second staging entry
--------------------

``eco/tb/03-second-entry-check.patch`` adds a probe file to the final's bench that is bound into
every line bank. It counts the cycles in which a bank's assembly holds a finished word while its
data register still holds the word before it. ``make second-entry LEVEL=rmsc_final`` runs
``final_short_words`` alone with the probe and ``+second_entry_check``, and fails when the count is
zero::

    second staging entry: 26 cycles with a word waiting, 8 banks probed

With the ``final_regions`` case copied in as ``final_short_words`` (64-pixel lines, no one-pair
last word) it failed in Verilator and in the four-state simulator with ``no line bank's second
staging entry held a word``. The first version bound the probe from the bench itself, and the
sign-off's design check failed it (``bench/inside``), since the bench must not reach inside the
design. The probe file is not in ``design_final.json``, so the sign-off's own bench runs print
``second staging entry: not checked in this run``. On a routed netlist there is no bank to bind
to, so the check covers the RTL only.
