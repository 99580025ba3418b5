Runs
====

One row per run that reached a stage, newest last. Slack is in ps at SS in ``func`` with 5%
OCV and the specification's uncertainty; at placement the clocks are ideal. Hold is the worst
hold slack at the flow's fast corner. Cells are placed standard cells without taps, fill or
decap. From the clock tree on, slack and hold are the flow's own figures on extracted
parasitics, and the sign-off row is the sign-off's. Run folders are under ``build/`` and are not
kept; the records (``integration.rst``, ``synthesis.rst``, ``placement.rst``, ``routing.rst``,
``signoff.rst``, ``freeze.rst``, ``make-signoff.rst``, ``standin.rst``, ``final_flow.rst``, ``fourstate.rst``, ``triage.rst``, ``views.rst``, ``scan_order.rst``, ``release.rst``, ``release_1_1_flow.rst``, ``release_1_2_flow.rst``, ``m1_bench.rst``, ``release_1_3_flow.rst``, ``power_1_3.rst``, ``document_corrections.rst``) give what each run
decided. CI (``make ci`` from a clean clone) passed at ``e4ebb5a``, ``86598c5``, ``e72b17d``, ``537d09f``, ``c197dbf``, ``7dd7a7e``, ``edb1b2b``, ``57c8003``, ``09704d4``, ``a185496``, ``bd75796``, ``1c12770``, ``42f939e``, ``9a3a689`` and ``b2c3812``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 9 9 9 9 9 9

   * - Run
     - Netlist
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / um2
   * - pnr_scratch2
     - stand-in netlist (44,190 cells), outline from 6,000 um2
     - placement
     - -51
     - 
     - 
     - 3
     - 
     - 47,559 / 6,219
   * - pnr_scratch6
     - stand-in, outline from 6,219 um2
     - placement
     - -70
     - 
     - 
     - 3
     - 
     - 48,909 / 6,267
   * - pnr_scratch7
     - stand-in, repair keeps each cell's Vt
     - placement
     - +5
     - 
     - 
     - 0
     - 
     - 49,887 / 6,556
   * - synth
     - RTL at ``5db92f5``, no clock gates, ``GRAD_TERMS`` 8
     - synthesis
     - -97
     - 
     - 
     - 
     - 
     - 45,505 / 6,432
   * - pnr_lead1
     - as above
     - floorplan (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pnr_g8
     - clock gates, ``GRAD_TERMS`` 8
     - placement
     - +100.6
     - 0
     - -18.6
     - 1
     - 
     - 35,771 / 6,741
   * - pnr_g10
     - clock gates, ``GRAD_TERMS`` 10
     - placement
     - +96.6
     - 0
     - -18.6
     - 3
     - 
     - 37,178 / 6,978
   * - pnr_g10b
     - as pnr_g10, outline from its area
     - placement
     - +94.4
     - 0
     - -18.6
     - 0
     - 
     - 37,412 / 6,971
   * - pnr_scan1
     - as pnr_g10b, scan chains stitched
     - placement
     - 
     - 
     - 
     - 
     - 
     - 16 chains, shift passes
   * - pnr_be1
     - as pnr_scan1
     - GDS
     - +52.6
     - 0
     - +8.8
     - 2 edges
     - 0
     - 44,267
   * - pnr_be2
     - skew bound 20 ps, SRAM advance goal 45 ps
     - GDS, ECO
     - +54.2
     - 0
     - -0.2, +9.1 after ECO
     - 0
     - 0
     - 43,861
   * - pnr_be3, pnr
     - skew bound 30 ps, eight nets per SRAM
     - GDS
     - +54.8
     - 0
     - +6.5
     - 0
     - 0
     - 43,377 / 7,549
   * - signoff (whole)
     - run pnr, commit ``d2d56bf``
     - sign-off
     - +60.4
     - 0
     - +8.3
     - 
     - 0
     - SIGNOFF FAIL (structure, crossings, stale pending rows)
   * - signoff (whole)
     - run pnr, commit ``9694820``
     - sign-off
     - +60.4
     - 0
     - +8.3
     - 
     - 0
     - SIGNOFF PASS
   * - make signoff
     - clean clone of ``287bb88``
     - GDS, sign-off
     - +60.4
     - 0
     - +8.3
     - 
     - 0
     - SIGNOFF PASS; floorplan check fails (47.6%)
   * - pnr_freeze
     - outline from the routed 7,549 um2
     - global route (stopped)
     - 
     - 
     - 
     - 2 edges
     - 
     - 
   * - pnr_freeze2
     - as pnr_freeze, banks fenced into their channels
     - global route (stopped)
     - 
     - 
     - 
     - 98,004
     - 
     - 
   * - pnr_freeze3
     - outline from 7,549 um2, M6 keeps a fifth back
     - GDS, ECO
     - +52.1
     - 0
     - -3.5, +9.3 after ECO
     - 0
     - 0
     - 42,948 / 7,536
   * - pnr
     - frozen outline, commit ``6f29bd3``
     - GDS, ECO
     - +52.1
     - 0
     - +9.3 after ECO
     - 0
     - 0
     - 42,992 / 7,537
   * - signoff (whole)
     - run pnr, commit ``e9610b7``
     - sign-off
     - +57.1
     - 0
     - +8.8
     - 
     - 0
     - SIGNOFF PASS
   * - make signoff
     - clean clone of ``e72b17d``
     - GDS, ECO, sign-off
     - +57.1
     - 0
     - +8.8
     - 
     - 0
     - SIGNOFF PASS; own checks pass
   * - signoff --release
     - run pnr, commit ``cd1d53f``
     - sign-off
     - +57.1
     - 0
     - +8.8
     - 
     - 0
     - SIGNOFF PASS
   * - base rebuilt
     - clean clone of ``68245cc``
     - GDS, ECO
     - +52.1
     - 0
     - +9.3
     - 0
     - 
     - 6_final.def the same as run ``pnr``'s, byte for byte
   * - pd_fin_nofence
     - final revision, no bank fences
     - global route
     - +62.0
     - 0
     - +9.4
     - 8 edges
     - 
     - 
   * - pd_fin_f55
     - final, fences kept through the tree
     - global route
     - +50.6
     - 0
     - -42.4
     - 
     - 
     - 
   * - pd_fin_f55j
     - final, fences kept, new cells joining
     - clock tree (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pd_fin_f55p
     - final, fences released before the tree
     - global route
     - +75.1
     - 0
     - +10.0
     - 0
     - 
     - 46,841 / 8,335
   * - pnr_final (first)
     - final, ``ec4de8c`` settings
     - GDS, ECO, sign-off
     - +79.1
     - 0
     - +3.0
     - 0
     - 0
     - SIGNOFF FAIL: equivalence (43 registers), port buffers
   * - pnr_final
     - final, ``5790692``
     - GDS, ECO
     - +69.3
     - 0
     - +9.2
     - 0
     - 
     - 47,382 / 8,381
   * - signoff rmsc_final (whole)
     - run pnr_final, commit ``ba8b0af``
     - sign-off
     - +72.6
     - 0
     - +8.5
     - 
     - 0
     - SIGNOFF PASS, recorded
   * - signoff rmsc (whole)
     - run pnr, commit ``644f5e2``
     - sign-off
     - +57.1
     - 0
     - +8.8
     - 
     - 0
     - SIGNOFF PASS, figures as recorded
   * - CI
     - clean clone of ``5636b7b``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI FAIL at equiv-placed@rmsc_final (no answer); every base step passed
   * - scan order
     - runs ``pnr`` and ``pnr_final`` rebuilt at ``523682f``, check at ``b4e5d1e``
     - scan shift
     - 
     - 
     - 
     - 
     - 
     - SCAN SHIFT PASS placed and routed at both levels; swapped listing fails (``scan_order.rst``)
   * - f5_ref
     - final, ``523682f`` settings (rebuild of pnr_final)
     - GDS, ECO
     - +69.3
     - 0
     - +9.2
     - 0
     - 
     - clk port registers 280.0 / 166.8 ps, two root BUFx4f
   * - f5_a
     - final, root delay judged on global-route estimates
     - clock tree (routing layers cleared)
     - 
     - 
     - 
     - 
     - 
     - 
   * - f5_b
     - final, ``cf2f0ab``
     - GDS, ECO
     - +68.9
     - 0
     - +9.0
     - 0
     - 
     - clk port registers 261.9 / 157.0 ps, root BUFx12f
   * - signoff rmsc_final (slack, clocks, electrical)
     - run f5_b
     - sign-off
     - +72.5
     - 0
     - +9.0
     - 
     - 
     - PARTIAL, 3 passed; clk arrival +1.1 / 0.0 ps against the base
   * - f5_c, f5_d
     - final, clock gates sized before hold repair
     - GDS, ECO
     - +68.9
     - 0
     - +9.0
     - 0
     - 
     - no gate sized, DEF as f5_b
   * - f5_e
     - final, ``46b6553`` (placement of f5_d)
     - GDS, ECO
     - +69.0
     - 0
     - +1.3
     - 0
     - 
     - 47,364 / 8,384; three gates ICGx2
   * - signoff rmsc_final (slack, clocks, electrical)
     - run f5_e
     - sign-off
     - +72.6
     - 0
     - +2.0
     - 
     - 
     - PARTIAL, 3 passed; clk arrival +1.1 / -0.1 ps, clock slew 29.7 ps
   * - signoff rmsc (clocks)
     - run pnr, rebuilt at ``523682f``
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - PARTIAL, 1 passed; clk arrival 267.7 / 163.3 ps
   * - CI
     - clean clone of ``537d09f``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,016 s; the final's placed netlist proved equal to its synthesized one
   * - pnr_final_sp
     - final, spares in the bank strips (``63575a7``), tree hook as at ``523682f``
     - GDS, ECO
     - +49.5
     - 0
     - +8.8
     - 0
     - 0
     - 47,037 / 8,349; 96 of 432 spare cells in the channels, channels 67.4%
   * - pnr_final
     - final, settings of ``b6b7bc3`` (spares in the strips, root delay and gate sizing)
     - GDS, ECO
     - +49.5
     - 0
     - +8.8
     - 0
     - 0
     - 47,037 / 8,349; no root buffer, one gate ICGx2; clk port registers 258.1 / 156.8 ps (flow)
   * - signoff rmsc_final (whole)
     - run pnr_final above, recorded at ``7dd7a7e``
     - sign-off
     - +53.7
     - 0
     - +8.8
     - 
     - 0
     - SIGNOFF PASS, recorded; clk arrival -2.2 / -2.4 ps against the base
   * - CI
     - clean clone of ``c197dbf``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,456 s (beside a layout run)
   * - CI
     - clean clone of ``7dd7a7e`` (a release attempt stopped by a restart of the machine), empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,428 s (beside the release's make signoff)
   * - make signoff (release attempt)
     - clean clone of ``edb1b2b``, empty HOME, ``CORES=6``
     - both levels to GDS, sign-off and own checks
     - +57.1 / +53.7
     - 0
     - +8.8 / +8.8
     - 0
     - 0
     - SIGNOFF PASS on both levels; the final's four-state check failed run10-3 on lines of the included test file (mended at ``1a6c792``); 1 h 47 min
   * - signoff --release, both levels
     - the same clone of ``edb1b2b``
     - sign-off
     - +57.1 / +53.7
     - 0
     - +8.8 / +8.8
     - 
     - 0
     - SIGNOFF PASS rmsc (29 passed) and rmsc_final (30 passed)
   * - CI
     - clean clone of ``edb1b2b``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,452 s (beside the release's make signoff)
   * - CI
     - clean clone of ``57c8003``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,935 s (beside the release's four-state runs and a --release run; load about 20 on 15 cores)
   * - make signoff (release 1.0)
     - clean clone of ``57c8003``, empty HOME, ``CORES=6``
     - both levels to GDS, sign-off and own checks
     - +57.1 / +53.7
     - 0
     - +8.8 / +8.8
     - 0
     - 0
     - BOTH LEVELS PASS: SIGNOFF PASS, own checks, four-state 18 of 18 and 26 of 26, views compare; 2 h 14 min
   * - signoff --release, both levels (release 1.0)
     - the same clone of ``57c8003``
     - sign-off
     - +57.1 / +53.7
     - 0
     - +8.8 / +8.8
     - 
     - 0
     - SIGNOFF PASS rmsc (29 passed) and rmsc_final (30 passed)
   * - CI
     - clean clone of ``09704d4``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,200 s, alone on the machine
   * - triage (final)
     - routed final of the release clone of ``57c8003``, its sign-off's SS and FF extraction
     - timing triage
     - +53.7
     - 0
     - +8.8
     - 
     - 
     - no violation; 10,432 near hold paths at SS and at least 21,534 at FF, scan links 74% and 58% (``triage.rst``)
   * - f11_1
     - final, spares after global placement (``b13dd67`` before its tie-net fix)
     - global placement
     - 
     - 
     - 
     - 
     - 
     - stopped: ODB-0373, a tie net made dont_touch before its pins were connected
   * - f11_2
     - final, spares with scan flops ahead of the stitch
     - placement
     - 
     - 
     - 
     - 
     - 
     - placed floorplan check 12 of 12; 12,647 scan flops on 16 chains; 549 spare cells
   * - f11_3
     - final, decap on its anchors, legalized with the rest locked (provisional 2 fF a cell)
     - global routing
     - 
     - 
     - 
     - 
     - 
     - stopped: decap in the channels 0.84 of 5 pF; cells moved up to 99 um
   * - f11_4 to f11_6
     - final, decap into the nearest free gap, trial amounts
     - global routing
     - 
     - 
     - 
     - 
     - 
     - stopped: channels took 222, 93 and 44 cells, short of each trial amount
   * - f11_7
     - final, the specification's amounts with the capacitance estimate
     - global routing
     - 
     - 
     - 
     - 
     - 
     - stopped: 13 of the channels' 32 cells in the next region's gaps
   * - f11_8
     - final, decap only in its anchor's region (``b13dd67``)
     - GDS, ECO
     - +48.4
     - 0
     - -1.7, mended
     - 0
     - 0
     - 47,168 / 8,365; ECO round: one hold repair, 40 cells; decap 10.40, 1.00, 0.03 pF kept
   * - signoff rmsc_final (whole)
     - run f11_8, with ``--record``
     - sign-off
     - +53.9
     - 0
     - +8.2
     - 
     - 0
     - SIGNOFF FAIL: design (the bench's probe bound into the banks); all else passed; IR 1.21%
   * - f11_9
     - final, M5 straps over the channels' west rail ends (``aace67b``)
     - GDS, ECO
     - +67.3
     - 0
     - +3.9
     - 0
     - 0
     - 47,253 / 8,385; ECO round: nothing to repair; 1,248 channel rails with a stack at their west end
   * - signoff rmsc_final (whole)
     - run f11_9, recorded at ``5f9bec5``
     - sign-off
     - +70.9
     - 0
     - +5.4
     - 
     - 0
     - SIGNOFF PASS, 29 passed; IR 0.66%; clk arrival +4.0 / +3.0 ps against the base
   * - triage (final 1.1)
     - run f11_9, its sign-off's SS and FF extraction
     - timing triage
     - +70.9
     - 0
     - +5.0
     - 
     - 
     - no violation; 10,501 near hold paths at SS and 21,534 at FF, scan links 74% and 58% (``triage.rst``)
   * - CI
     - clean clone of ``a185496``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 1,082 s (beside the release's make signoff)
   * - make signoff (release 1.1)
     - clean clone of ``a185496``, empty HOME, ``CORES=6``
     - both levels to GDS, sign-off and own checks
     - +57.1 / +70.9
     - 0
     - +8.8 / +5.4
     - 0
     - 0
     - BOTH LEVELS PASS: SIGNOFF PASS, own checks, four-state 18 of 18 and 26 of 26, base digests 205 of 205, views compare; 1 h 42 min
   * - signoff --release, both levels (release 1.1)
     - the same clone of ``a185496``
     - sign-off
     - +57.1 / +70.9
     - 0
     - +8.8 / +5.4
     - 
     - 0
     - SIGNOFF PASS rmsc (29 passed) and rmsc_final (30 passed)
   * - CI
     - clean clone of ``bd75796``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 988 s, alone on the machine
   * - pnr (base rebuilt)
     - base, ``1ab4090`` (the 1.0 files), in the working copy
     - GDS, ECO
     - 
     - 
     - 
     - 0
     - 0
     - ``make base-digests`` on it: 205 of 205 digests pass (the base rebuilds to its 1.0 build)
   * - grid trial before / after
     - final, ``f11_8``'s settings without and with ``flow/final/pdn.tcl``, in scratch clones
     - GDS, ECO; sign-off grid, power, ir (after: also drc, lvs, routing, macros, frozen)
     - 
     - 
     - +3.9 (after, flow)
     - 0
     - 0
     - worst drop VDD 7.60 -> 4.15 mV, VSS 7.40 -> 3.50 mV; 1,248 channel rails with a stack at their west end; every group run passed
   * - final checks of f11_9
     - ``make equiv-placed-gates``, ``make early``, ``make scan-shift`` on the final, working copy
     - CI steps
     - 
     - 
     - 
     - 
     - 
     - placed netlist proved equal to the synthesized one (bad case caught); early PASS; SCAN SHIFT PASS, 12,647 flops
   * - bench probe trial
     - final bench with the probe file, scratch clone
     - sign-off design and bench; make second-entry
     - 
     - 
     - 
     - 
     - 
     - design 14 of 14, bench 16 of 16; second-entry 26 cycles; a case with no one-pair last word failed as it must
   * - f11_9 again
     - final, the spare hook using the base's clock-root procedure, working copy
     - GDS, ECO
     - +67.3
     - 0
     - +3.9
     - 0
     - 0
     - 6_final.def byte for byte run f11_9's (sha256 9d2d1547...)
   * - CI
     - clean clone of ``1c12770``, empty HOME
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 18 steps in 952 s, alone on the machine
   * - m1_0
     - release 1.2 stage trial: three moves; a list naming a missing instance
     - metal-only stage
     - +67.3
     - 0
     - +3.9
     - 
     - 0
     - trial routed in 32 s with GDS; the bad list stopped the stage before any change
   * - m1_1
     - change list of ``7a8ed39`` (5 flops stored inverted, 32 gates, 4 cut pins)
     - metal-only stage, sign-off without the bench checks
     - +70.9
     - 0
     - +5.1
     - 
     - 0
     - frozen, routing, DRC, LVS, slack, IR passed; equiv and rtl failed (event word and status bit 5 unpaired); crossings: the word's spare flop unlisted
   * - m1_2
     - change list of ``2f95b53`` (event word bit 5 stored as it is)
     - metal-only stage
     - +67.3
     - 0
     - +3.9
     - 
     - 0
     - 106 pin moves, 0 router markers, 0 antenna; make m1-functions 12 of 12; DEF sha256 e8240152...
   * - signoff rmsc_final_m1 (whole)
     - run m1_2, recorded at ``4883206``
     - sign-off
     - +70.9
     - 0
     - +5.1
     - 
     - 0
     - SIGNOFF PASS, 29 passed; IR 0.66%; clk arrival +3.9 / +2.9 ps against the base; no cell added, moved, resized or removed
   * - m1 bad cases
     - working copy after ``57f0595``
     - make eco-m1-bad, m1-functions-bad, final-digests and its bad case
     - 
     - 
     - 
     - 
     - 
     - the stage stopped on a missing instance, pin and net and on an unlisted move; the net check failed on the final's netlist; 284 of 284 final digests, both bad copies caught
   * - scan shift m1_2
     - routed netlist of run m1_2
     - make scan-shift
     - 
     - 
     - 
     - 
     - 
     - SCAN SHIFT PASS: 16 chains, 12,647 flops, the spare flops at their listed places
   * - release 1.2
     - clean clone of ``f934ec5``, empty HOME
     - make signoff, signoff run --release
     - +70.9
     - 0
     - +5.1
     - 
     - 0
     - SIGNOFF PASS on all three levels and --release PASS on all three; DEFs equal the working build's; base and final own checks PASS; rmsc_final_m1 four-state 29 of 30 (m1_resets at 13 ns past 6,000 s), so make signoff fails
   * - CI
     - clean clone of ``f934ec5``, empty HOME, beside the release
     - make ci
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 19 steps in 2,057 s (signoff-function@rmsc_final_m1 706 s under the release's load)
   * - bench parts
     - RTL at ``6a5b933`` (Verilator, whole tests against their parts)
     - signoff run --only design,bench,coverage,mutants, three levels
     - 
     - 
     - 
     - 
     - 
     - function checks PASS on all three levels; the parts' cases joined equal the whole tests' (``runs/bench_parts.rst``)
   * - m1 hand mutants
     - RTL of the metal-only level with patches 01 and 02 of ``eco/tb_m1``
     - every run of the design file against each of ten mutants
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 caught; the pending-bit mutant by ``m1_pending_reset`` alone (``runs/m1_bench.rst``)
   * - release 1.2 (signed off)
     - clean clone of ``6a5b933`` (tag ``v1.2``), empty HOME
     - make signoff, signoff run --release
     - +70.9
     - 0
     - +5.1
     - 
     - 0
     - ALL THREE LEVELS PASS in 3 h 0 min; --release PASS on all three; four-state 20/20, 30/30, 50/50; DEFs equal the working build's; power tables as ``runs/power_1_2.rst``
   * - CI 1.2
     - clean clone of ``6a5b933``, empty HOME, alone after the release run
     - .ci/run (make ci)
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 19 steps in 1,548 s (1,559 s with set-up); signoff-function 236 s, @rmsc_final 350 s, @rmsc_final_m1 553 s
   * - power breakdown 1.2
     - sign-off of rmsc_final_m1 in the release runs of ``f934ec5`` and ``6a5b933``
     - scripts/power_breakdown.py
     - 
     - 
     - 
     - 
     - 
     - 77.01 mW, of it 26.00 mW fixed SRAM figure and 25.67 mW SRAM clock pins; all 14 sums agree; same output on both runs (``runs/power_1_2.rst``)
   * - digests re-recorded
     - clean clones of ``57c8003`` (1.0) and ``a185496`` (1.1) with their builds
     - checks/base_digests.py --record
     - 
     - 
     - 
     - 
     - 
     - only the bench items' lines changed (testbench, its README, eco/tb patches, design file split into less-bench and bench section); base and final pass on the working build; a changed clock period in a scratch copy fails
   * - final's RTL equivalence again
     - placed netlist of the final in the CI clone of ``6a5b933``
     - make equiv-placed LEVEL=rmsc_final
     - 
     - 
     - 
     - 
     - 
     - no answer again (exit 2, no relation between the registers, 194 clock gates and 1,951 registers without partner) after about 4 min; pending row ci_equiv_final stays
   * - metal-only digests recorded
     - clean clone of ``6a5b933`` (1.2) with its release build of ``rmsc_final_m1``
     - checks/base_digests.py --level rmsc_final_m1 --record, then make m1-digests and m1-digests-bad on the working build
     - 
     - 
     - 
     - 
     - 
     - 324 of 324 digests pass; the moved spare cell fails at the DEF's COMPONENTS and the added M2 box at GDS layer 20/0, nothing else; a new eco/rtl_m1 patch and a changed change list in a scratch clone fail; base and final output unchanged
   * - ``lp_1``
     - ``rmsc_lp``: 1.2 RTL with SRAM clock gates (39,922 cells), ``707ec2a``
     - routed, ECO round
     - +57
     - 0
     - +1
     - 
     - 0
     - not kept; sign-off ``--only``: 55.857 mW, ``electrical`` failed on ``scan_in[15]`` without a port buffer (``runs/release_1_3_flow.rst``)
   * - ``lp_2``
     - ``rmsc_lp``, clock gates of one enable merged by place, input port buffers, ``e035294``
     - routed, ECO round, sign-off with ``--record``
     - +83
     - 0
     - +9
     - 
     - 0
     - 44,804 / 7,962; SIGNOFF PASS (29 checks), 52.82 mW, SRAM pins 46.7 to 66.9 ps ahead at FF; same DEF on four and eight threads
   * - SRAM clock checks
     - routed ``rmsc_lp`` (``lp_2``) and the final (``f11_9``)
     - make sram-clocks, sram-clocks-bad
     - 
     - 
     - 
     - 
     - 
     - ``rmsc_lp`` passes; its ``ungated`` case fails (not driven by a clock gate of its own) and its ``late`` case fails (-28.3 ps at FF); the final's figures with ``SRAM_GATES=0``
   * - power breakdowns 1.3
     - sign-off of ``lp_2`` and release 1.2's of ``6a5b933``
     - scripts/power_breakdown.py, scripts/power_compare.py
     - 
     - 
     - 
     - 
     - 
     - every sum agrees; 77.01 to 52.82 mW (``runs/power_1_3.rst``); power_compare exits 1 on a missing sign-off folder
   * - views of ``rmsc_lp``
     - ``lp_2``
     - make views-files views-check-bad views-compare LEVEL=rmsc_lp
     - 
     - 
     - 
     - 
     - 
     - the views and their bad cases pass; the LEF equals the final's, 392 of 392 arcs differ (``doc/integration.rst``)
   * - CI 1.3 candidate
     - clean clone of ``42f939e``, empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 23 steps in 1,399 s (1,478 s with set-up), the four levels' function checks side by side in 627 s; beside the four-state runs of ``rmsc_lp`` on eight threads
   * - four-state of ``rmsc_lp``
     - routed netlist of ``lp_2``
     - make fourstate LEVEL=rmsc_lp FOURSTATE_JOBS=4
     - 
     - 
     - 
     - 
     - 
     - FOURSTATE PASS, 50 of 50 runs, 18,067 s of runs, the longest 883 s (``run09-1``); scan shift 16 chains, 12,652 flops
   * - ``rmsc_lp``'s RTL equivalence
     - placed netlist of ``lp_2``
     - make equiv-placed LEVEL=rmsc_lp
     - 
     - 
     - 
     - 
     - 
     - no answer (exit 2, 1,951 registers and 193 clock gates without partner), as for the final; pending row ci_equiv_lp
   * - CI alone
     - clean clone of ``9a3a689``, empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 23 steps in 1,284 s (1,295 s with set-up), the four levels' function checks 600 s, nothing else running
   * - ``rmsc_lp`` sign-off level
     - ``lp_2`` in the working build at ``9a3a689``
     - make signoff-level LEVEL=rmsc_lp CORES=6
     - +83
     - 0
     - +9
     - 
     - 0
     - SIGNOFF PASS (30 checks, record 17 of 17), OWN CHECKS PASS; four-state 50 of 50 in 16,596 s of runs, the longest 827 s
   * - review mends
     - ``lp_2`` rebuilt after the tree step's tidy-up; the three digest bad cases after the shared recipe
     - make eco LEVEL=rmsc_lp; make base-digests-bad final-digests-bad m1-digests-bad
     - 
     - 
     - 
     - 
     - 
     - the routed DEF and netlist byte-identical to ``lp_2``'s; each bad case's output line for line as before, the three digest checks pass
   * - release 1.3 (signed off)
     - clean clone of ``ddc73b5`` (tag ``v1.3``), empty HOME
     - make signoff CORES=4 FOURSTATE_JOBS=4, signoff run --release
     - +82.5
     - 0
     - +9.3
     - 
     - 0
     - ALL FOUR LEVELS PASS in 3 h 33 min; --release PASS on all four; four-state 20/20, 30/30, 50/50, 50/50, the longest 1,780 s; DEFs equal the working build's; power tables as ``runs/power_1_3.rst``
   * - CI 1.3
     - clean clone of ``ddc73b5``, empty HOME, beside the release's four-state runs
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 23 steps in 1,624 s (1,638 s with set-up), the four levels' function checks 796 s
   * - RTL equivalence retry, 1.3
     - placed netlists of the final and the low-power level in the release clone of ``ddc73b5``
     - make equiv-placed LEVEL=rmsc_final; make equiv-placed LEVEL=rmsc_lp
     - 
     - 
     - 
     - 
     - 
     - no answer on either (exit 2 after 112 s, no relation found between the registers), as before; pending rows ci_equiv_final and ci_equiv_lp stay
   * - document checks, after 1.3
     - RTL of ``972364a``, base and final revision, release 1.2 and 1.3 sources; two benches not kept in the repository
     - the simulator
     - 
     - 
     - 
     - 
     - 
     - beats taken with ``m_axis_tready`` low: 2 x ``WIDTH`` + 40, final revision + 42; event to status bit at most 9 ``pclk`` periods from the capture edge (5 ns and 13 ns, 400 transfers each); ``runs/document_corrections.rst``
   * - CI, after the document corrections
     - clean clone of ``b2c3812``, empty HOME
     - .ci/run
     - 
     - 
     - 
     - 
     - 
     - CI PASS, 23 steps in 1,393 s (1,405 s with set-up)
