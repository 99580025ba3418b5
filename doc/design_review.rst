Design review
=============

The plan was reviewed against the requirements before design work started, and again after
the specification changed it. Each row gives the failing case that a review showed, its
severity, the fix now in the specification (or the reason for none) and the bench run or flow
run that covers it. Bench runs are named by their ``+test`` plusarg. The status column says
whether that cover has been run on the integrated design, and with what result.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - With a cycle-counted slot schedule, a 2-cycle input gap puts a read and a write-back of
       one single-port macro on the same edge, and at a line end the last corrected word meets
       the next line's first write.
     - serious
     - The schedule counts window steps. Reads always win, and each finished write word waits
       in a two-entry buffer until the first cycle in which its macro is not read.
     - ``gaps``; the line controller's assertion ``read_write_apart``, active in every bench run
     - passes (bench at ``e4ebb5a``)
   * - O2
     - Credits taken per input pair lose the two drain pairs at a line end when only one
       output entry is free, and never return after the prefill rows.
     - serious
     - One credit per step that produces an output pair, drain and flush steps included, none
       for prefill; ``s_axis_tready`` follows the window former.
     - ``gaps``, ``workload``
     - passes (bench at ``e4ebb5a``)
   * - O3
     - Row ``n`` is raw across the whole window and row ``n - 1`` at and right of the centre,
       so output rows next to phase-detect rows see raw sites.
     - minor
     - Every site on a window row whose source row is ``n - 1`` or ``n`` is replaced by its
       horizontal mate (or the pixel four columns towards the centre) before the gradients
       and the interpolator.
     - ``pdsites``
     - passes (bench at ``e4ebb5a``)
   * - O4
     - A plain mirror at the top border puts a row of the wrong color at row -1.
     - minor
     - Rows outside the frame are copied with the raw period of four; columns are mirrored
       about the centre of the first and last quad column.
     - ``borders``
     - passes (bench at ``e4ebb5a``)
   * - O5
     - Output row 0 takes the previous frame's directions, a line's first pixel the previous
       line's last direction, and two stripes disagree at their seam.
     - minor
     - No previous-row term on row 0; the chain restarts at column 0 and at ``RESTART``.
     - ``start_stripes``
     - passes (bench at ``e4ebb5a``)
   * - O6
     - Four border cycles per line give 1.9935 pixels per cycle, below two.
     - minor
     - The figure is defined over a frame's output beats with a goal of 1.99; two prefill and
       two drain steps per line give 1.997.
     - ``workload``
     - passes (bench at ``e4ebb5a``)
   * - L1
     - The kit's macro model ORs every write into the stored word, so rotated rows and
       write-backs are corrupted in simulation.
     - serious
     - The project's own models of both macros overwrite and keep the kit's read timing; they
       are named as the macro models in the sign-off configuration.
     - every bench run; gate-level runs in the first full sign-off
     - passes (bench; gate-level runs in the whole sign-off at ``e9610b7``)
   * - L2
     - Plain reflection makes same-color differences cross-color on the first and last four
       rows.
     - serious
     - As O4.
     - ``borders``
     - passes (bench at ``e4ebb5a``)
   * - L3
     - One configuration snapshot cannot serve a pipeline that holds parts of two frames.
     - serious
     - A frame copy is taken when a frame's first beat is accepted, and the direction unit
       takes its own copy when that frame's first output pair reaches it.
     - ``config``
     - passes (bench at ``e4ebb5a``)
   * - L4
     - Event toggles invent an event after a reset of one side and cancel in bursts.
     - serious
     - Sticky pending bits in the ``clk`` domain sent with a four-phase handshake; each side
       voids an open handshake after its own reset.
     - ``reset_core``, ``reset_apb``, ``framing``
     - passes (bench at ``e4ebb5a``)
   * - L5
     - The configuration handshake does not survive a reset of either side, and a commit
       during a core reset holds the source registers without bound.
     - serious
     - A committed copy in the ``pclk`` domain, fetched by the core after every reset release
       and whenever ``fetch_due`` is set; ``s_axis_tready`` stays low until the first fetch
       completes.
     - ``reset_core``, ``reset_apb``, ``config``
     - passes (bench at ``e4ebb5a``)
   * - L6
     - On the final revision, a base driver leaves the false-color threshold at zero, which
       pulls nearly every pixel to its quad average.
     - minor
     - The base revision reserves the two addresses (read zero, no error). The final
       revision's reset values must give a defined image under a base driver.
     - the final revision's bench (not built yet)
     - not built yet
   * - L7
     - A frame shorter than the window's reach makes rows from the previous frame.
     - minor
     - ``HEIGHT`` is clamped to at least 4 and an early frame start fills the rest of the frame
       with zero pixels, so every frame reaching the window former has its programmed height.
     - ``framing``
     - passes (bench at ``e4ebb5a``)
   * - B1
     - The size and the utilization were counted on different netlists.
     - serious
     - Both use placed standard cells without taps, fill or decap, measured at the first
       placement; ``GRAD_TERMS`` is set from that count.
     - first placement runs ``pnr_g8``, ``pnr_g10``, ``pnr_g10b``
     - done: 37,412 placed cells at 44.0%, ``GRAD_TERMS`` 10 (run records)
   * - B2
     - The middle region is far denser than the 44% average.
     - serious
     - The middle macro columns stand back to back with 8 um pin channels, the direction SRAM
       sits in the north strip, and each region has a density budget held by the floorplan
       check.
     - floorplan check; first placement's density map
     - passes at placement (``pnr_g10b``: middle 48.9% of a 55% budget)
   * - B3
     - (rejected) The output budget would have to absorb the clock tree's insertion delay.
     - none
     - Port budgets count from the mean clock arrival at the registers, so insertion delay does
       not enter them.
     - port-register skew in the first full sign-off
     - passes (port skew 11.0 ps, whole sign-off at ``e9610b7``)
   * - B4
     - The early SRAM clock was argued backwards.
     - minor
     - The skew is stated at FF, where hold is checked; every macro input comes from a flip-flop.
     - hold at the macro pins in the first full sign-off
     - passes (hold at FF +8.8 ps, whole sign-off at ``e9610b7``; advance 17 to 50 ps at FF)
   * - B5
     - A 10% derate understates the SRAMs at SS by about 45%.
     - minor
     - Budgets use the typical figures scaled by 1.45 (310 ps access, 70 ps setup), marked as
       estimates.
     - SRAM path slack at the first placement
     - passes (SRAM paths met in the whole sign-off at ``e9610b7``, estimates)
   * - B6
     - The 8 um gap through the wall holds only 14 rows after halos.
     - minor
     - The gap carries the input pins and their wires only; the input stage sits in the
       middle's south-west corner.
     - floorplan check (no cells in the gap)
     - passes at placement (``pnr_g10b``)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``presetn`` pulsed while the core waits for a fetch acknowledge: the bank voids the open
       request and the core waits for ever with ``s_axis_tready`` low. An event request left
       open across ``presetn`` blocks later interrupts the same way.
     - serious
     - After its reset the bank serves a fetch request that it finds high as a new one, and
       acknowledges an open event request without setting status.
     - ``reset_apb``
     - passes (bench at ``e4ebb5a``)
   * - R2
     - A commit during a frame's first lines reaches the later units when the frame-start flag
       arrives, so one frame is corrected with one configuration and interpolated with another.
     - serious
     - The frame copy is loaded when the frame's first beat is accepted and changes only at the
       next frame's first beat; later units load from it.
     - ``config``
     - passes (bench at ``e4ebb5a``)
   * - R3
     - On a 3,062-pixel stripe the short last word is finished one step after the full word
       before it and overwrites it in a one-entry buffer.
     - serious
     - Two-entry write buffers for each kind of write.
     - ``gaps`` (width 100, sites in the last word)
     - passes (bench at ``e4ebb5a``)
   * - R4
     - Output row 0 sees row 3, copied to row -1, as corrected although it is row ``n - 1``.
     - minor
     - Raw-site replacement is decided by the source row of each window row.
     - ``pdsites`` (site at row 3, column 8)
     - passes (bench at ``e4ebb5a``)
   * - R5
     - Correcting row 0 would need row -1, a copy of row 3, which has not arrived.
     - minor
     - The corrector uses only the three quad mates of a site, which lie in rows ``r xor 1``,
       always inside a frame of even height.
     - ``pdsites``
     - passes (bench at ``e4ebb5a``)
   * - R6
     - On a 16-pixel stripe the next line reads word 0 before its correction is written back.
     - serious
     - Stripes are at least 64 pixels wide (``WIDTH`` is clamped); the specification derives
       the bound from the pipeline latencies (``D + A <= 27``).
     - ``narrow`` (sites next to every line start and end, so a read before the write-back changes the output)
     - passes (bench at ``e4ebb5a``)

Review of the specification's changes
-------------------------------------

The specification changed the plan (minimum stripe width, two-entry write buffers, three
configuration copies, quad-mate correction, raw-site replacement, the handshakes after a reset,
the datapath function, framing repair and reset lengths). A review of the changed documents
against the requirements found the cases below. The documents were fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - ``rst_n`` falls 0.3 ns after an edge: the internal reset is high from the second edge,
       but the registered ``s_axis_tready`` is still high then, so a beat is taken on the edge
       at which the input stage resets and is lost. The same holds for ``m_axis_tvalid``,
       ``pdaf_valid`` and ``apb_pready``.
     - serious
     - The handshake outputs are gated by the synchronized reset, so they are low in the cycle
       at whose end the logic resets.
     - ``reset_core``, ``reset_apb``; bench assertions on the handshake outputs during each reset
     - passes (bench at ``e4ebb5a``)
   * - C2
     - An APB setup phase sampled during ``presetn`` and an access phase after it: a
       registered ``apb_pready`` never rises and the bus hangs.
     - serious
     - An access phase found without ``apb_pready`` completes one cycle later and is performed.
     - ``reset_apb`` (access in the first cycles after the reset)
     - passes (bench at ``e4ebb5a``)
   * - C3
     - ``rst_n`` during an event transfer: the request can be too short for the bank to see,
       so the documented outcome (status set) does not always hold.
     - minor
     - The interface now states that the transfer's events are all set or all lost.
     - ``reset_core`` (sweep over the transfer)
     - passes (bench at ``e4ebb5a``)
   * - C4
     - A ``COMMIT`` during a core reset still waits while an acknowledge is high, against
       "accepted at once".
     - minor
     - The rule, as corrected: a ``COMMIT`` waits only while a fetch is open (the bank's
       synchronized request or its acknowledge high).
     - ``config``, ``reset_core``
     - passes (bench at ``e4ebb5a``)
   * - C5
     - The interface promised a second fetch after ``presetn`` during an open fetch, while the
       specification clears ``fetch_due`` at the acknowledge.
     - minor
     - One behaviour: the open request is served as a new fetch with the reset values, which
       clears ``fetch_due``.
     - ``reset_apb``
     - passes (bench at ``e4ebb5a``)
   * - C6
     - ``presetn`` released inside the flush lines: the next frame's first beat is accepted
       before the fetch, with the old copy.
     - minor
     - The interface states that the reset values apply from the first frame whose first beat
       is accepted after the fetch.
     - ``reset_apb``
     - passes (bench at ``e4ebb5a``)
   * - C7
     - With a registered ``s_axis_tready`` an early frame-start beat is accepted, against "not
       accepted yet"; zero fills were missing from the list of times when ready is low.
     - minor
     - The input stage takes and holds the beat; zero fills and the held beat keep ready low.
     - ``framing``
     - passes (bench at ``e4ebb5a``)
   * - C8
     - Whether a border copy of a site is a site was undefined, so the model and the RTL could
       differ at row -1 and in mirrored columns.
     - minor
     - A copy carries its source's site mark; mates and the four-column fallback are window
       positions.
     - ``pdsites``, ``borders``
     - passes (bench at ``e4ebb5a``)
   * - C9
     - The stripe-seam claim fails against a wide stripe that restarts only at its own
       ``RESTART``.
     - minor
     - The claim is stated against a wide stripe that restarts at the same image columns.
     - ``start_stripes``
     - passes (bench at ``e4ebb5a``)
   * - C10
     - The stage budget left out the data path's 5% derate (about 44 ps of wire left at 700 ps
       of logic).
     - minor
     - Plan 650 ps of logic per stage.
     - first placement's setup slack
     - passes (setup +57.1 ps at SS, whole sign-off at ``e9610b7``)
   * - C11
     - The SRAM clock advance had no figure, so neither macro hold nor register-to-SRAM setup
       had a target.
     - minor
     - 30 ps at FF, about 50 ps at SS.
     - clock tree and hold at the macro pins in the first full pass
     - done (17 to 50 ps at FF, aim 45 ps; run records)
   * - C12
     - A purely registered ``m_axis_tready`` repeats a beat after each transfer.
     - minor
     - The pin drives the output register's load enable and the buffer's read, with a
       443 ps budget stated in the specification.
     - ``gaps`` (random backpressure, loss and duplicate check); port timing at placement
     - passes (bench; port timing in the whole sign-off at ``e9610b7``)
   * - C13
     - A ``COMMIT`` on the edge where the acknowledge rises changes the committed copy about
       1.9 ns before the core captures it, with no bound on that path.
     - minor
     - The acknowledge never rises on an edge that changes the copy, and both held words carry
       a bound of one ``pclk`` period.
     - ``config``; the crossings check
     - passes (crossings check, whole sign-off at ``e9610b7``)
   * - C14
     - Reads meeting a status update had no stated outcome.
     - minor
     - The rule, as corrected: the bank performs each access on the edge at which it raises
       ``apb_pready``, one edge before the edge that ends the access, and a read returns the
       value from before that edge.
     - ``config``
     - passes (bench at ``e4ebb5a``)
   * - C15
     - The final revision's density in the middle was not planned (about 59% there).
     - minor
     - The specification states 59% for the final revision's middle.
     - the final revision's floorplan check (not built yet)
     - not built yet

Findings on the signed-off base
-------------------------------

After the base revision's sign-off, its own runs and records showed the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A four-state run of the routed netlist on ``reset_both`` showed unknown pixel data after
       both resets.
     - serious
     - No change to the design. The unknown comes from the 60 flops of the word above (``u_direction.above_word``), which nothing loads before a frame's second row. On a first row both sides of the direction select carry the same score, but the kit's AND-OR cell models give X for an unknown select (runs/fourstate.rst). The check starts those 60 flops at random values, and a run from X throughout stays a listed miss.
     - the four-state run of every case on each revision's final netlist (``make fourstate``,
       one of ``make signoff``'s own checks)
     - passes: 18 of 18 runs on the base and 26 of 26 on the final, one test a simulation, in the release run's ``make signoff`` at ``57c8003`` (runs/release.rst); the 13 ns list's earlier failure was a reset race in the bench, mended at ``116669b``; a run from X throughout stays a listed miss
   * - S2
     - ``reset_both`` put both resets at three random points only, while the requirements ask
       for them together in each cycle of a transfer between clocks.
     - minor
     - ``reset_sweep`` asserts both resets at their minimum length at every ``clk`` offset
       across a configuration fetch (48 offsets at ``pclk`` 5 ns) and an event transfer (51),
       each followed by a beat and an APB access in the first cycle after the resets end and by
       a checked frame.
     - ``reset_sweep``
     - passes (bench at ``27d6ad3``)
   * - S3
     - The bench ran ``pclk`` at 5 ns only, and the argument for the surviving event-wait mutant
       rests on the slow end of the allowed range.
     - minor
     - The specification states the range, 5 ns to 13 ns. The reset, ``config`` and ``framing``
       runs and ``reset_sweep`` also run at 13 ns with ``clk`` at 943 ps.
     - the bench entry with ``+pclk_ns=13``
     - passes (bench at ``27d6ad3``); the ``rmsc_cdc`` mutant still survives there
   * - S4
     - The requirements name Python for timing triage, and the project had no triage script.
     - minor
     - ``scripts/timing_triage.py`` sorts violations and near paths by class, unit and corner,
       and fails on a report that it cannot read.
     - the closure run records' tables (runs/triage.rst for the base)
     - passes on the base's sign-off reports; fails on a cut report as it must
   * - S5
     - The README's picture shows macros and clock nets only, so the floorplan cannot be read by
       unit from it.
     - minor
     - ``make units-picture`` draws the placed cells by unit with the density regions and their
       densities for each revision.
     - doc/units_rmsc.png and doc/units_rmsc_final.png
     - drawn for both revisions (runs ``pnr`` and ``pnr_final``)
   * - S6
     - Run ``pnr`` has 4,248 hold buffers, 2,943 of them on scan links between registers on
       different clock nets.
     - minor
     - In the final revision each chain is ordered after the clock tree by leaf clock net, then
       by place.
     - the final revision's clock-tree record
     - scan-link hold buffers 2,886 in the base, 621 in the committed final (run ``pnr_final`` on the settings of ``b6b7bc3``; 657 in its first layout); links across leaf clock nets 6,422 and 1,846 (runs/final_flow.rst)
   * - S7
     - The base routes with M6 keeping a fifth of its tracks back instead of the platform's
       quarter.
     - minor
     - The final revision keeps the quarter, and its per-bank write words remove the cause.
     - the final revision's global routing
     - the final routes with the quarter reserve and no overflow (run ``pnr_final``)

Review of the final revision's plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - A base driver writes 0 to the formerly reserved control address. With a bypass bit that
       resets to 1, that write turns suppression on with a threshold of 0 and pulls nearly every
       red and blue pixel, and the base's read-back check of those addresses fails.
     - serious
     - Both registers reset to zero, and a threshold of zero turns suppression off. The read-back
       of 0x050 and 0x054 and the ID value are the stated test change (eco/tb).
     - every base run on the final revision; ``final_base``
     - passes (final bench at ``f4938e6``)
   * - F2
     - Two commits 20 ns apart meet an open fetch; the new registers must travel with the others.
     - minor
     - ``FCS_THRESH`` and ``FCS_CTRL`` are configuration registers in the committed and frame
       copies.
     - ``final_commits`` (a burst of commits against an open fetch)
     - passes (final bench at ``f4938e6``)
   * - F3
     - Fencing each bank into its whole channel half leaves the clock, hold and repair buffers
       and the spares no legal site near their loads.
     - serious
     - Each bank is fenced into its channel half through placement, and the fences are released
       before the clock tree, so the tree and repair use the room left between the banks' cells.
       Kept through the tree, the clock buffers went east of the wall, and with them joining the
       groups the strips overflowed (DPL-0036, 27,520 sites short).
     - the final revision's clock-tree and routing records
     - routed with no overflow; hold met after the ECO round (run ``pnr_final``); two spare sets
       in each bank strip join its group while the strips are fenced (96 of 432 spare cells in
       the channels)
   * - F4
     - The quarter M6 reserve or the bank fences applied to the base's broadcast RTL fail global
       routing.
     - serious
     - The final revision's settings stand in flow/final/config.mk. The base keeps its signed-off
       settings and rebuilds to the same DEF, byte for byte.
     - ``make signoff`` of both levels from a clean clone; the base rebuilt from ``68245cc``
     - passes: ``make signoff`` of both levels from a clean clone of ``57c8003`` ended ``BOTH LEVELS PASS``, the base's DEF byte for byte the signed-off one (runs/release.rst)
   * - F5
     - The final's rebuilt tree moves the mean clock arrival at the port registers by about
       17 ps, which the block's own sign-off cannot see but the ISP top's port timing can.
     - serious
     - The final's tree is held to the base's mean port arrival by a chain of root buffers chosen
       on global-route estimates at both corners, and clock gates that drive their registers
       straight are sized for slew; the two revisions' Liberty port arcs are compared.
     - the final's clock-tree record; ``make views-compare``
     - met: clk port registers 2.2 ps before the base's at SS and 2.4 ps at FF by the sign-off
       (run ``pnr_final`` on the settings of ``b6b7bc3``, runs/final_flow.rst)

Review of the final revision's specification
--------------------------------------------

A review of the final revision's specification and interface changes against the requirements
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The 48% utilization was not recomputed for the per-bank write words: three words of
       storage in every bank add about 1,390 flip-flops, about 50% in all.
     - serious
     - The final came out at 48.7% (47,037 cells, 8,349 um2) by the floorplan check. The channels, which now hold the write words, read 67.4%, and the specification raises their budget to 70% for the final revision and says why.
     - the final revision's floorplan check
     - passes (floorplan check on run ``pnr_final``, and in the release run from a clean clone, ``runs/release.rst``)
   * - D2
     - With one copy register ahead of a pipelined stage, the last pair of a frame can meet the
       next frame's copy (two frames of 64 by 4 back to back, K from 0x50 to 0).
     - serious
     - No change to the function. The unit takes its copy at ``win_sof``, at least four lines of steps after the frame before has left it (132 cycles at the closest in the ``framing`` run, against nine stages), and the assertion ``copy_after_drain`` in ``rmsc_fcs`` holds this in every run.
     - ``copy_after_drain`` in every final run; ``final_commits`` (frames back to back)
     - passes (final bench at ``f4938e6``)
   * - D3
     - A per-bank stream without a line end cannot close the short last word of a line (width
       64: word 5 holds two pairs).
     - minor
     - Each bank's stream carries the pair's slot in its word and the line end, and the bank
       counts its word addresses.
     - ``narrow``, ``gaps`` and the base cases on the final revision
     - passes (final bench at ``f4938e6``)
   * - D4
     - At a line end two writes reach one macro within three cycles (width 64: words 4 and 5),
       against the stated one write in six cycles, and the narrow-stripe delay is not recomputed.
     - minor
     - The assembly holds a second finished word while the macro's data register waits, so the
       short last word writes in the first free cycle after the word before it. The specification states the exception and the one cycle more to the macro.
     - ``narrow`` at width 64 and ``final_short_words`` on the final revision; the bank's
       ``read_write_apart`` assertion
     - passes (final bench); the second staging entry is reached by ``final_short_words`` at widths 74, 86 and 98 since ``b55bd04``, on the write-back stream only
   * - D5
     - At HEIGHT 16382 or WIDTH 66 the reference quad lies beyond the frame and could hold the
       wrong color.
     - minor
     - No change: the border copies keep the colors (section Borders), so a quad beyond the frame
       is a copy of one of color T.
     - ``final_borders`` (width 66)
     - passes (final bench at ``f4938e6``)
   * - D6
     - The added latency, the credit count and the buffer depth were not given.
     - minor
     - The suppression adds two stages, and the output buffer grows with its credits from 32 to
       34 entries; the specification states both.
     - ``workload`` (throughput), ``gaps`` (long output pauses)
     - passes: workload 1.9977 on the final revision
   * - D7
     - "Other values turn the suppression on" is false for 0x100 at 0x050 and for a set bypass;
       a read-back probe cannot tell the revisions apart with 0x100; a final driver's threshold
       stays for a later base driver until a reset.
     - minor
     - The interface says which values turn suppression on, tells the revisions apart by ``ID``,
       and states that the reset values, not a base driver, give the base image.
     - ``final_thresholds`` (0x100 masked to 0), ``final_base``
     - passes (final bench at ``f4938e6``)

Review of the plan after release 1.0
------------------------------------

The plan's section on the jobs after release 1.0 (tapeout readiness of the final revision,
release 1.1, and the metal-only change after it) was reviewed against the requirements. The
cases below were found, and the flow was built to the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Decap is placed before routing and the routed block has a hold miss at FF. The ECO round's
       filler removal takes out every unlocked CORE SPACER instance, decap included, and puts
       back fill only, so the GDS ships without decap and no count notices.
     - serious
     - The final's ECO round (``flow/final/eco.tcl``) takes out and puts back fill cells only, by
       master name, and then counts decap by region and fails below the specification's amount.
       The capacitance per cell is the marked estimate of ``scripts/decap_capacitance.py``.
     - layout run ``f11_8`` (ECO round with one hold repair, decap by region in its record); the
       count failed at placement in run ``f11_5``
     - passes: 6,476, 623 and 19 DECAPx4 after the ECO round, as placed
   * - P2
     - Spare flip-flops with scan input and enable tied, inserted after the chains were stitched,
       are scan flops on no chain, and the floorplan check fails in CI and in ``make signoff``.
     - serious
     - Spare flops are inserted after global placement ahead of the stitch, with only D tied, so
       they join chains of their own domain, are reordered after the tree with every other flop,
       and the chain listing names them.
     - the scan shift check on the final netlists of runs ``f11_8`` and ``f11_9``, and the
       floorplan check's full-scan item
     - passes: 16 chains, 12,647 flops, the 58 spare flops at their listed places
   * - P3
     - A new configuration bit needs flops in several copies over three regions, a new status
       bit flops on both clocks, and moving ``m_axis`` by a cycle 23 live flops, which the first
       spare plan's gates alone could not give.
     - serious
     - Spares are sized per kind of fix over the regions that hold each copy (specification,
       Spare cells). Moving a streaming port's data is a change of all layers, and port sets
       cover single-bit ports.
     - ``make spares`` on run ``f11_9``: the table by set, region and clock, in the run record
       against the kinds of fix
     - passes, except that four sets lie within about 29 um in the middle and 28 um in the
       channels (42 um at their ends), not 20 um
   * - P4
     - A proc shared between the base's stitch and the final's reordering changes, the base's
       chains, DEF, netlist and chain listing change with it, and every check still passes,
       because the final's frozen and macro checks compare with a base rebuilt in the same clone.
     - serious
     - After 1.0 no file that the base's build reads is edited. ``make base-digests`` compares the
       base's routed DEF, netlist, chain listing, GDS content and the committed files that make
       it with digests recorded from the 1.0 build, and ``make signoff`` runs it.
     - ``make base-digests`` and its bad case (a moved cell, an added box)
     - passes on the base rebuilt in this clone; the bad case fails as it must
   * - P5
     - A metal-only change made as a patch of the final's patch folder resynthesizes and lays out
       ``rmsc_final`` again, so no 1.1 database is left to compare the base layers with.
     - serious
     - Release 1.2 is a level of its own, ``rmsc_final_m1``, with its own patches, configuration
       and ``[frozen]`` table, starting from the rebuilt 1.1 database. ``rmsc_final`` stays as
       released.
     - the plan's section on later releases, until release 1.2 is made; its release signs off
       three levels
     - open until release 1.2

Review of the plan for release 1.2
----------------------------------

The plan's section on release 1.2, the metal-only change of the final revision, was reviewed
against the requirements before the change list was made. The stage and the change list were
built to the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The change as planned only moves spare pins off their tie nets. The spare gates then
       drive no existing pin, so no output of the block changes and bit 5 never reaches
       ``IRQ_STATUS``, ``irq`` or the read data.
     - serious
     - The change list also cuts named input pins of existing cells onto new nets that spare
       gates drive: input A of the event move's OR gate (``_45433_``) and the D pins of
       ``u_regs.irq``, ``u_regs.apb_prdata[5]`` and ``u_regs.apb_prdata[0]``. The stage fails on
       any pin that changes net without a row in the list.
     - the cut rows of ``flow/final_m1/changes.tsv``; the stage's own check after the moves
       (``flow/final_m1/eco_stage.tcl``); ``make eco-m1-bad``, case ``unlisted_move``;
       ``make m1-functions`` and its bad case on the final's netlist; the sign-off's equiv and
       rtl checks on ``rmsc_final_m1`` (run ``m1_2``)
     - 106 pins moved as listed in runs ``m1_1`` and ``m1_2``; ``make eco-m1-bad`` stops the
       stage in all four cases (``57f0595``); 12 of 12 nets carry the 1.2 RTL's functions, and
       the bad case fails; equiv (6 of 6) and rtl (6 of 6) passed in run ``m1_2``, SIGNOFF PASS
   * - M2
     - The spares are don't-touch in the start database (every spare gate and each set's tie
       net), so the stage cannot connect or route them.
     - minor
     - The stage clears don't-touch on the listed spares and on the nets that their pins leave
       or join, and sets it again on every tie net that still holds spare pins.
     - ``flow/final_m1/eco_stage.tcl`` and its log line on the tie nets
     - done: "don't-touch set again on 55 spare tie nets" in the stage log of runs ``m1_1``
       and ``m1_2``
   * - M3
     - ``SDFHx1`` has no Q output, and the integration notes told users to take a spare
       flip-flop's Q into the new logic.
     - minor
     - The integration notes are corrected. The change list reads every used spare flip-flop on
       QN, which is also its chain link, and puts the inversion in the gates before its D pin,
       so four flip-flops store their register inverted. Event word bit 5 stores its value as
       it is and its QN is read as the complement, because the sign-off's register matching
       paired the inverted copy of that reset-less register with nothing in run ``m1_1``.
     - ``flow/final_m1/changes.tsv``; Gigue-RMSC integration notes, section Spare cells and
       decap of the final revision; the sign-off's equiv and rtl checks on ``rmsc_final_m1``
       (run ``m1_2``)
     - notes corrected; equiv and rtl failed in run ``m1_1`` on ``irq`` and read data bit 5
       through the inverted word bit 5, list changed at ``2f95b53``; equiv and rtl of run
       ``m1_2`` passed (SIGNOFF PASS)

Review of release 1.2
---------------------

The release 1.2 change was reviewed against the requirements: the specification's section
Release 1.2, the RTL patch of the pulled-frame status on the final revision, and the metal-only
change list. Each block of the change list was worked through gate by gate with the net
functions it quotes and the unlisted spare pins on a tie-low net, and each block gives the
function of its RTL. The cases below remain. Sign-off was not run for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - In the patched ``rmsc``, ``ev_fcs_pulled`` is read by the events assignment about 230
       lines before it is declared with the suppression's outputs. The language requires a
       declaration before use. The flow's synthesis and simulator accept it, but a strict
       compiler does not. A reduced module with the same order fails in Icarus Verilog with
       "Unable to bind wire" and "Check for declaration after use", so an integrator who
       compiles the 1.2 RTL in another simulator stops there.
     - minor
     - Declare ``ev_fcs_pulled`` with the other event signals, ahead of the events
       assignment. The netlist does not change, so the change list stays as it is.
     - a lint of the 1.2 sources that checks declaration order; equivalence of the 1.2 level
       after the edit
     - fixed: the declaration stands with the other event signals in the RTL patch; the release run repeats equiv and rtl on it
   * - R2
     - Bit 5 usually moves in a transfer of its own, one transfer ahead of ``frame_done``, and
       ``irq`` rises for it alone when it is enabled. With ``IRQ_ENABLE`` = 0x21 and a handler
       that clears every bit it reads, a pulled frame gives a first interrupt that reads and
       clears 0x20, and a second that reads 0x01. The ``frame_done`` handler then counts the
       frame as not pulled, which defeats the purpose of the bit.
     - minor
     - The interface states the rule for software: bit 5 is read and cleared together with bit
       0 in the ``frame_done`` handler, and is left disabled in ``IRQ_ENABLE`` unless software
       wants an early warning. If the bit must travel with ``frame_done`` instead, that is a
       change of the output stage and cannot be made by metal only.
     - a bench case with ``IRQ_ENABLE`` = 0x21 and a clear-all handler model that checks the
       documented outcome
     - fixed in the interface (section on status bits): read and clear bits 5 and 0 together at frame_done
   * - R3
     - Either reset alone can leave bit 5 on the wrong frame. With ``m_axis_tready`` low,
       ``rst_n`` after the pulled frame's bit 5 transfer but before its last beat leaves gives
       ``IRQ_STATUS`` = 0x20 with no ``frame_done``. The next frame, with no pull, then ends
       with 0x21 and reads as pulled. With ``presetn`` in bit 5's own transfer, a pulled frame
       ends with ``frame_done`` alone. The specification lists both outcomes but gives
       software no rule.
     - minor
     - The interface states that bit 5 is valid only for a frame that starts after software
       has cleared bits 0 and 5 following the end of either reset, and that the frame in
       flight at a reset has no valid bit 5.
     - a reset case with ``m_axis_tready`` low over the pulled frame's last beats, then a
       frame with no pull, which ends with 0x21 without a clear after the reset and with 0x01
       after one
     - fixed in the interface: bit 5 is valid for frames that start after bits 0 and 5 are cleared following a reset
   * - R4
     - A frame repaired after a framing error passes its zero fill through the suppression,
       and a fill edge against real pixels is a likely pull. The specification says that the
       fill sets bit 5, but the testbench runs framing errors only with ``K`` = 0, so the
       case is not checked. Software also cannot tell a pull of real pixels from a pull of
       fill.
     - minor
     - Run the framing errors also with ``K`` = 0x50 and compare bit 5 with the reference
       model. The interface states that bit 5 of a frame with any framing error bit set says
       nothing about the image.
     - ``m1_framing_pulls`` (seed 11 and seed 12 entries): early line ends, early frame starts
       and a missing line end at ``K`` = 0x50, with pulls before the error, in the fill alone
       and none
     - fixed: the RTL and the model agree on every frame's bit 5 and its order against
       ``frame_done``; the run passes on the 1.2 netlist in release 1.2's run of ``6a5b933``
       (gate-level and four-state)
   * - R5
     - "With ``K`` = 0 ... only ``ID`` differs" is not exact. After a write of 0xFFFFFFFF to
       0x04C, release 1.1 reads 0x1F and release 1.2 reads 0x3F. A release 1.1 driver that
       enables every bit in this way also gets bit 5 interrupts once it sets ``K``.
     - note
     - The sentence says that ``ID`` and the read-back of ``IRQ_ENABLE`` bit 5 differ, and that
       a driver written for release 1.1 must write 0 to ``IRQ_ENABLE`` bit 5.
     - the register read-back case on the 1.2 RTL
     - fixed in the specification (section Release 1.2)
   * - R6
     - The move is cut onto bit 5 at one pin only (``_45433_`` A), and the change list does not
       show that ``_17027_`` has no other load. If the event state machine's next-state logic
       also reads ``_17027_``, then bit 5 alone moves into the word but opens no transfer,
       and the ``frame_done`` move five cycles later overwrites it. Every pulled frame with
       ``m_axis_tready`` high then loses bit 5.
     - note
     - The change list's comment names every load of ``_17027_`` in the 1.1 netlist, and the
       D nets of ``event_req`` and the event state flops join the nets checked against the
       1.2 RTL's functions.
     - equivalence of the 1.2 netlist with the 1.2 RTL; a gate-level run of a pulled frame
       with ``m_axis_tready`` high
     - answered: _17027_ has one load, the cut pin (net finder cones, run f11_9); make m1-functions proves the move nets _17032_ and _17031_ exactly over their 8 inputs, and they alone feed event_req and the state flops
   * - R7
     - Existing nets gain loads in other sets and are routed again, while the metal-only stage
       can neither resize nor buffer. These nets include ``_20673_`` and ``_20686_`` (the pull
       select of the suppression's result muxes, in the most crowded region), ``_16628_``
       (``valid_p1``, the enable of ``out_data``), ``_17031_`` and ``_17032_`` (the move,
       now also routed to north set 3), three reset nets and the APB input net ``net1923``.
       The change list gives no slack of their 1.1 endpoints before and after.
     - note
     - The 1.2 run record compares setup and hold slack at SS and FF, with extracted
       parasitics, for the endpoints of every net that gained a load (``out_data``, the event
       word and pending bits, ``irq``, ``apb_prdata``) with the 1.1 figures, and records slew
       and capacitance on those nets.
     - the 1.2 level's timing in ``make signoff``
     - answered in the run record: worst setup through the changed nets 341.6 ps and hold 20.5 ps (stage estimate, run m1_2); the sign-off slack of run m1_2 equals 1.1's
   * - R8
     - The QN of every used spare flop is also its scan chain net, so each chain net is
       routed again with functional loads. ``IRQ_STATUS`` bit 5 and ``IRQ_ENABLE`` bit 5 each
       drive three new gates in three sets, and pending bit 5 runs from middle set 7 to north
       set 3. This lengthens the chain hops and loads the small spare flops' outputs. The
       chain listing keeps the flops, and after the change they hold the inverted register
       value (the event word bit 5 flop excepted), which the test patterns must follow.
     - note
     - Run the scan shift simulation through every chain on the 1.2 netlist, check slew and
       capacitance on the five chain nets, and generate the 1.2 test patterns from the 1.2
       netlist.
     - the scan shift check and the slew and capacitance checks of the 1.2 level
     - partly: the scan shift check runs on the 1.2 netlist in make signoff, and the sign-off electrical check passes; test patterns are not generated by the project
   * - R9
     - The event net from the suppression to the crossing unit is about 100 um through three
       spare buffers, and pending bit 5 and the move reach north set 3 over a similar length.
       A metal-only change cannot add antenna diodes, so an antenna violation on these new
       nets can only be fixed by a change of layer. The change list gives no setup figure
       for the event path, which runs from ``out_eof`` through seven spare cells to pending
       bit 5 in one ``clk`` cycle. Hold is not at risk on this path.
     - note
     - The 1.2 run record gives the antenna result and the setup slack at SS of the event path
       and the move path into the word bit 5 flop. A violation is repaired by a layer change on
       the same spare cells.
     - the antenna and timing checks of the 1.2 level
     - answered: the stage's antenna check finds none (the kit has no antenna rules), the event path has 578 ps of setup slack at SS (stage estimate, run m1_2)

Review of the plan for release 1.3
----------------------------------

The plan's section on release 1.3, the SRAM clock gating of level ``rmsc_lp``, was reviewed
against the requirements. Row L0 holds the change itself, with the checks that show it keeps
the 1.2 function, and rows L1 to L4 the review's findings. The level was built to the fixes
below, and its sign-off of run ``lp_2`` with ``--record`` ended SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L0
     - The change itself. A gate in front of each SRAM must leave every output and every stored
       SRAM word as in release 1.2. It would not if the gate's enable differed from ``ce_in``,
       if a register loaded the read data after a deselected edge, or if shift or the gates'
       unknown start reached the function.
     - change
     - The gate's enable is the wrapper's ``ce``, one net with ``ce_in``, from the registers
       ``macro_ce`` and ``sram_ce``. The capture register and the word above load only after a
       selected read. The test enable is ``scan_en``, and ``ID`` is unchanged (Gigue-RMSC
       specification, section Release 1.3).
     - ``make signoff-function LEVEL=rmsc_lp`` (lock, design, bench, coverage, mutants) on the
       RTL; the level's sign-off checks ``gatesim``, ``equiv`` and ``rtl`` and the four-state
       runs (``make fourstate``) on the ``rmsc_lp`` netlist
     - passes: ``signoff-function`` 5 of 5 checks on the patched RTL; in the sign-off of run
       ``lp_2``, ``gatesim`` 24 of 24, ``equiv`` 6 of 6 and ``rtl`` 6 of 6; ``make fourstate
       LEVEL=rmsc_lp`` 50 of 50 runs
   * - L1
     - The inherited tree steps take each SRAM clock pin off its net and hang it on an ungated
       buffer of the free tree, so the gates drive nothing and nothing is saved.
     - serious
     - The level has its own steps before and after the tree (``flow/lp/cts.tcl``,
       ``flow/lp/cts_done.tcl``). They leave the SRAM pin on its gate's output and move the
       gate's clock input instead, and stop unless each of the nine SRAM clock pins is driven by
       a gate of its own. The gates' test enable is ``scan_en``, as for every other gate.
     - the tree steps; ``make sram-clocks LEVEL=rmsc_lp`` on the routed block;
       ``make sram-clocks-bad LEVEL=rmsc_lp``, case ``ungated`` (an SRAM pin taken off its gate)
     - passes in run ``lp_2``: each of the nine SRAM pins on its own gate; the ``ungated``
       case fails as it must
   * - L2
     - The gate's delay lies between the tree and the SRAM clock pin and takes away the early
       SRAM clock that meets macro input hold, so hold repair would put buffers before the SRAM
       inputs instead.
     - serious
     - Each gate is an ``ICGx5`` beside its SRAM's clock pin. Its clock input hangs on the free
       register tree, never behind another gate, through one ``BUFx12f`` or ``BUFx16f`` at the
       net whose arrival puts the SRAM pin about 48 ps ahead of its input registers at FF. That
       buffer drives an early branch where the bank has no tree net near the gate.
       ``make sram-clocks`` fails below 37 ps at FF and reports the advance at SS and FF.
     - ``flow/lp/cts_done.tcl``; ``make sram-clocks LEVEL=rmsc_lp``;
       ``make sram-clocks-bad LEVEL=rmsc_lp``, case ``late`` (a gate hung on a leaf net); hold
       at FF in the level's sign-off
     - passes in run ``lp_2``: 46.7 to 66.9 ps ahead at FF and 77.5 to 118.3 ps at SS, 255
       hold buffers before SRAM inputs (the final's routed block 19.9 to 59.4 ps at FF and
       1,084); the ``late`` case fails as it must; hold in the sign-off +26.0 ps at SS and
       +9.3 ps at FF
   * - L3
     - With a fourth level, CI would take about 2,300 s.
     - minor
     - The levels' function checks run side by side, so that CI stays within about 40 minutes.
     - ``.ci/run``, through ``make signoff-functions`` (the four levels' function checks side
       by side)
     - passes: CI PASS alone at ``9a3a689`` in 1,284 s (23 steps, the four levels' function
       checks side by side in 600 s), and at ``42f939e`` in 1,399 s beside other runs
   * - L4
     - The SRAM gates alone bring the block to about 56.3 mW, above the power goal of 55.0 mW,
       and a small further saving would meet the goal with almost no margin.
     - minor
     - Aim at 2 mW or more from standard cells, chosen from the breakdown by instance of the
       first routed ``rmsc_lp``.
     - ``runs/power_1_3.rst``, ``runs/release_1_3_flow.rst``; the sign-off's ``goals``
     - passes: the SRAM gates alone gave 55.86 mW (run ``lp_1``); merging the clock gates that
       share an enable saved 3.04 mW more (run ``lp_2``, 52.82 mW), and the standard cells save
       3.38 mW against release 1.2
