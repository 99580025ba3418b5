# Gigue-RMSC

Gigue-RMSC is the Quad-Bayer-to-Bayer remosaic engine of a phone ISP's camera pipe. It takes a
Quad-Bayer raw stream on AXI4-Stream, two 10-bit pixels a cycle at 1.06 GHz, keeps the last eight
lines of a stripe of up to 3,072 pixels in eight SRAMs, corrects the phase-detect pixels, scores
eight edge directions per pixel, chooses one under a one-cycle consistency rule and rebuilds each
pixel at its Bayer color. It is one flat ASAP7 block with an L-shaped outline and nine SRAM
macros. This repository holds the base revision, the final revision with false-color
suppression, a metal-only change of the final that adds a frame status bit, and a low-power
implementation of the 1.2 function, all four signed off (releases 1.0, 1.1, 1.2 and 1.3).

![Routed block: the SRAM wall on the west, the direction SRAM in the north strip, the notch in the north-east; clock nets shown](doc/layout.png)

## Targets and results

Four levels are built: the base revision `rmsc`, the final revision `rmsc_final`, which
adds false-color suppression and is laid out inside the base's outline, pins and macro placement,
`rmsc_final_m1`, a metal-only change of the final that adds the frame status bit `fcs_pulled`
(`IRQ_STATUS` and `IRQ_ENABLE` bit 5) and `ID` revision 3 on the final's spare cells, and
`rmsc_lp`, the 1.2 function bit for bit, synthesized and laid out again inside the final's outline,
pins and macro placement with each SRAM's clock behind a clock gate of its own. The base is
released at 1.0 and the final at 1.1, and each is held to that build. Figures come from the whole
sign-off runs recorded in `runs/signoff.csv`: the base's at commit `e9610b7` on run `pnr`
(repeated with SIGNOFF PASS and the same figures at `644f5e2` and in release 1.0), the final's
on run `f11_9`, recorded at `5f9bec5` (`runs/release_1_1_flow.rst`), and the metal-only change's
on run `m1_2`, recorded at `4883206` (`runs/release_1_2_flow.rst`), unless a row names another
source. Release 1.2's run of `6a5b933` (tag `v1.2`) repeated every sign-off figure of all three
levels (`record`, 17 of 17 each). The low-power level's figures come from its sign-off with
`--record` of run `lp_2`, recorded at `42f939e` (`runs/release_1_3_flow.rst`,
`runs/power_1_3.rst`). Release 1.3's run of `ddc73b5` (tag `v1.3`) repeated every sign-off
figure of all four levels (`record`, 17 of 17 each).

| Target | Specification | Base (1.0) | Final (1.1) | Metal-only (1.2) | Low-power (1.3) | Source |
|---|---|---|---|---|---|---|
| Core clock at SS with 5% OCV, 30 ps uncertainty | 943 ps | setup +57.1 ps | setup +70.9 ps | setup +70.9 ps | setup +82.5 ps | sign-off |
| APB clock | 5 ns | met | met | met | met | sign-off |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +23.4 ps SS, +8.8 ps FF | +21.7 ps SS, +5.4 ps FF | +21.7 ps SS, +5.1 ps FF | +26.0 ps SS, +9.3 ps FF | sign-off |
| Scan shift at 100 MHz | met | setup +6.83 ns | setup +6.92 ns | setup +6.91 ns | setup +6.83 ns | sign-off |
| Port budgets (380, 470, 330 ps, 2.25 ns) | met from the mean arrival | met; port skew 11.0 ps | met; port skew 15.0 ps | met; port skew 15.0 ps | met; port skew 14.5 ps | sign-off |
| Throughput, full-width workload | >= 1.99 pixels/cycle | 1.9977 | 1.9977 | 1.9977 | 1.9977 | bench `workload` |
| SLVT share | <= 25% of cells | 7.8% | 6.1% | 6.1% | 6.2% | `scripts/cell_mix.py` |
| Utilization on the L less macros | 44% base, about 48% final | 43.9% | 48.9% | 48.9% | 46.4% | floorplan check |
| Placed cells | about 47,000 and 51,000 | 42,992 | 47,253 | 47,253 | 44,804 | sign-off |
| Power at SS, workload | <= 55.0 mW at 1.3 | | 77.0 mW | 77.0 mW | 52.8 mW | sign-off |
| Static IR drop per rail at SS | <= 3% | 2.00% | 0.66% | 0.66% | 0.55% | sign-off (SRAM power an estimate) |
| Signal routing | M1 to M7 | 0 router violations, 0 DRC markers | 0, 0 | 0, 0 | 0, 0 | sign-off |
| Coverage, lines and branches | >= 90% | 99.5%, 99.5% | 99.5%, 99.6% | 99.5%, 99.6% | 99.5%, 99.6% | sign-off |
| Mutants caught, all and control | 85% and 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | sign-off |
| Hand mutants of the change's lines caught | all | | | 10 of 10 | | `runs/m1_bench.rst` |
| Outline, pins and pin order as the base's | frozen | | passes | passes | passes, against the 1.1 final | sign-off `frozen` |
| Cells and fill of the 1.1 final in their places (metal only) | frozen | | | passes: 0 added, moved, resized or removed | | sign-off `frozen` |
| Macro names, places and orientations as the base's | frozen | | 9 of 9 | 9 of 9 | 9 of 9 | `checks/macro_check.py` |
| Mean `clk` arrival at the port registers against the base's | within 10 ps at SS and FF | | +4.0 ps SS, +3.0 ps FF | +3.9 ps SS, +2.9 ps FF | +5.9 ps SS, +4.5 ps FF | sign-off figures |
| Mean `pclk` arrival at the port registers against the base's | within 10 ps at SS and FF | | -1.6 ps SS, -1.0 ps FF | -1.0 ps SS, -0.7 ps FF | -4.2 ps SS, -2.8 ps FF | sign-off figures; 1.3: `make figures` |
| Base held to its 1.0 build | no difference | 205 of 205 digests | | | | `make base-digests` |
| Final held to its 1.1 build | no difference | | 284 of 284 digests | | | `make final-digests` |
| Metal-only level held to its 1.2 build | no difference | | | 324 of 324 digests | | `make m1-digests` |
| SRAM clock pins each on a clock gate of its own | all nine (1.3) | | | | 9 of 9 | `make sram-clocks` |
| SRAM clock ahead of its input registers at FF | >= 37 ps, aimed at 45 | | 19.9 to 59.4 ps (not judged) | as the final | 46.7 to 66.9 ps | `make sram-clocks` |
| Spare cells for metal-only changes | about 1%, every region with logic | | 549 (436 gates, 58 scan flops, 55 ties) | 37 used, 457 left | 549, by the final's plan | `make spares`, `make spares-used` |
| Decap by region, after the ECO round | the specification's amounts | | 10.4, 1.0, 0.03 pF (estimates) | unchanged | 10.4, 1.0, 0.03 pF (estimates) | `make spares` |
| The change's nets carry the 1.2 RTL's functions | all | | | 12 of 12 | | `make m1-functions` |
| Four-state run of every case on the final netlist | no unknown on a valid port | 20 of 20 runs | 30 of 30 runs | 50 of 50 runs | 50 of 50 runs | `make signoff`, release 1.3 run of `ddc73b5` (longest runs 1,579, 1,780, 1,734 and 1,286 s) |

All paths through the SRAMs rest on their typical-only timing views and are estimates, as are the
SRAMs' share of power and the IR drop.

![Cells by unit with the density regions, final revision (run f11_9)](doc/units_rmsc_final.png)

The metal-only change keeps every cell of the final in its place; `doc/units_rmsc_final_m1.png`
and `doc/ir_rmsc_final_m1_{VDD,VSS}.png` are its pictures from run `m1_2`. The low-power level's
routed block is `doc/layout_rmsc_lp.png`, its units `doc/units_rmsc_lp.png` and its drop
`doc/ir_rmsc_lp_{VDD,VSS}.png`, all from run `lp_2` and its sign-off.

The static IR drop of each rail is drawn by `make ir-maps` from the sign-off's voltage files:
`doc/ir_rmsc_VDD.png` and `doc/ir_rmsc_VSS.png` from the base's release 1.0 run, and
`doc/ir_rmsc_final_VDD.png` and `doc/ir_rmsc_final_VSS.png` from run `f11_9`'s sign-off. The
base's worst point (VSS, 12.6 mV) lies at the west end of a rail in the east channel, where the
M5 strap covers too little of the rail for a via and the rail is fed from a stack 4.7 um east,
under a large clock buffer. The final revision adds M5 straps over both channels' west rail ends
(`flow/final/pdn.tcl`), and its worst point is the direction SRAM's supply node at 4.1 mV.

### What the sign-off does not judge

| Item | Why | What stands in |
|---|---|---|---|
| Current density | the kit gives no limits | nothing; `ir/*.current.csv` of the sign-off holds the currents |
| Dynamic drop | the sign-off's analysis is static | the decap amount by region and its argument (specification, section Decoupling capacitance), counted by the flow after the ECO round |
| Antenna | the kit has no rules | the router's own antenna check on the platform's LEF values, which reports no violation |
| SRAM timing, power and drop | the SRAMs have a typical view only | figures through the SRAMs are marked as estimates |

## Status

Closed: the specification and interface of both revisions, the reference model, the RTL of every
unit, the final revision's RTL and test changes as patches in `eco/` applied to a copy of the
frozen base, the testbench (twelve run entries, Verilator and the four-state simulator), both
modes' constraints, synthesis with clock gating, scan with the chain order checked in simulation,
floorplan, grid, clock trees, routing, fill, GDS, the ECO stage and the hand-off views of both
revisions, and a whole sign-off run with SIGNOFF PASS for each. The outline is 191.268 um by
176.58 um (33,774 um2 of bounding box) with a 63.558 um by 70.47 um notch. `doc/units_rmsc.png`
and `doc/units_rmsc_final.png` show the two floorplans by unit, and `doc/layout.png` the base's
routed block.

Release 1.0 is commit `57c8003` (tag `v1.0`); `runs/release.rst` holds its runs. After it, no file
that the base's build reads was edited, and `make base-digests` holds the base's routed DEF,
netlist, chain listing, GDS content by layer and the committed files that make it to the digests
recorded from the 1.0 build (`signoff/base_1.0.digests`). It passed on the base rebuilt in this
clone, and failed as it must on a moved cell and an added box.

Release 1.1 is commit `a185496` (tag `v1.1`). From a clean clone of it with an empty HOME,
`make signoff` ended `BOTH LEVELS PASS` (SIGNOFF PASS on both levels, every own check, four-state
runs 18 of 18 and 26 of 26, the base's 205 digests and their bad case, the views and their
comparison), `signoff run --release` passed on both levels, and `.ci/run` passed in 1,082 s
beside it and in 988 s alone at `bd75796` (`runs/release.rst`). Only the final revision's figures changed since 1.0, all from its
sign-off of run `f11_9`, which the release run repeated: setup +70.9 ps (was +53.7), hold at FF
+5.4 ps (+8.8), IR drop 0.66% (1.16%), power 77.0 mW (76.6), 47,253 cells (47,037), utilization
48.9% (48.7%), clock skew 35.3 ps (36.8) and the mean `clk` arrival +4.0 / +3.0 ps against the
base (-2.2 / -2.4). The commits after it change records and documents, the picture scripts'
note code (pictures byte-identical), and the spare hook's clock lookup, which now uses the base's
clock-root procedure; the final rebuilt with it to the same DEF, byte for byte.

Release 1.1 readies the final revision for tapeout (`runs/release_1_1_flow.rst`):

- Spare sets with scan flip-flops of their region's clock stand in the middle, the north strip,
  the input stage's corner, every bank strip and beside the registers of `irq`, `s_axis_tready`
  and `m_axis_tvalid`. The spare flops are on the chains, and the scan shift passes with them at
  their listed places. The specification states the plan against the kinds of fix.
- Decap is placed before global routing beside the clock leaf buffers, the clock gates and the
  densest logic, in the specification's amounts by region. The final's ECO round takes out and
  puts back fill only, by master name, and the flow then fails on decap below its amount.
- The final's grid has three more M5 straps over the channels' west rail ends, which halved its
  worst static drop.
- The scan shift check picks the chain listing that matches the netlist's scan links, the final's
  scan ordering evaluates the base's chain procedures as they are, and the final's case
  generator reuses the base's functions.
- `make second-entry` runs `final_short_words` with a probe in every line bank and fails when no
  word ever waits in a bank's second staging entry (26 cycles). The probe stays out of the
  sign-off's bench, which must not reach inside the design.

Release 1.2 is commit `6a5b933` (tag `v1.2`). From a clean clone of it with an empty HOME,
`make signoff CORES=6` ended `ALL THREE LEVELS PASS` in 3 h 0 min: SIGNOFF PASS on the three
levels (29, 30 and 30 checks), every own check, four-state runs 20 of 20, 30 of 30 and 50 of 50
(the longest 2,991 s against the 6,000 s limit), the net functions 12 of 12, the base's and the
final's digests with their bad cases, and the views and both comparisons. `signoff run
--release` passed on all three levels beside it (`runs/release.rst`). `.ci/run` alone, in
its own clean clone of `6a5b933` after the release run, passed 19 steps in 1,548 s (the new
level's function checks 553 s). The three layouts are the
same DEFs as before, byte for byte. An earlier release run, of `f934ec5`, had failed only on the
four-state run of `m1_resets` at 13 ns, past the limit; that test now runs in seven parts.

Release 1.2 adds level `rmsc_final_m1` by metal only (`runs/release_1_2_flow.rst`):

- The RTL change is a patch folder of its own (`eco/rtl_m1`, `eco/tb_m1`) applied on top of the
  final's patches to a copy; the specification's section Release 1.2 and the interface give the
  bit, its order against `frame_done` and its behaviour around resets and framing errors. The
  bench's runs `m1_frames`, `m1_resets`, `m1_pending_reset` and `m1_framing_pulls` were written
  from the specification, and every one of ten hand mutants of the changed lines fails at least
  one of them (`runs/m1_bench.rst`).
- Tests whose four-state run took more than half of its 6,000 s limit run in parts
  (`+test=NAME_partK`, a contiguous range of the test's cases): `reset_sweep` at a 13 ns `pclk`
  on every level, `reset_core` and `framing` at 13 ns on the final and the metal-only level, and
  `m1_resets` at both periods. The parts' cases joined equal the whole test's, and the design
  files' seed 11 and seed 12 entries run the parts (`runs/bench_parts.rst`). The base's and the
  final's digests therefore list their bench sources apart: a changed bench is reported and
  fails nothing, while every layout input stays held to its release.
- `scripts/power_breakdown.py` breaks the sign-off's power down by group, unit, kind, threshold
  voltage and SRAM (`runs/power_1_2.rst`): of the metal-only level's 77.0 mW, 26 mW is the fixed
  SRAM figure that the sign-off adds, and 25.7 mW is the SRAMs' clock pins, which their views
  charge on every edge whether a memory is selected or not.
- `make eco-m1 LEVEL=rmsc_final_m1` applies the committed change list
  `flow/final_m1/changes.tsv` (instance, pin, net) to the final's routed block: spare pins leave
  their tie nets, four input pins of existing cells are cut onto new nets that spare gates drive,
  and only the changed nets are routed again. The stage fails on a row that names a missing
  instance, pin or net and on any pin that changes net without a row (`make eco-m1-bad`). It
  clears don't-touch on the listed spares and sets it again on the tie nets that remain, and it
  chooses its inputs by content digests (`scripts/stage_inputs.py`), never by dates.
- `scripts/net_functions.py` found the 1.1 netlist's nets that the change reads, and `make
  m1-functions` checks that the change's nets carry the 1.2 RTL's functions (12 of 12; it fails
  on the final's unchanged netlist).
- Run `m1_2` ended SIGNOFF PASS with `--record`: `frozen` keeps the final's cells and fill in
  place with its outline, pins and pin order, and `equiv` and `rtl` compare the changed netlist
  with the 1.2 RTL. The final is held to its 1.1 build by `make final-digests` (284 digests,
  `signoff/final_1.1.digests`), which fails as it must on a moved cell and an added box
  (`make final-digests-bad`). The spare hook's text was put back to 1.1's for it
  (the refactor of `154a487` had given the same DEF).

Release 1.3 is commit `ddc73b5` (tag `v1.3`). From a clean clone of it with an empty HOME,
`make signoff CORES=4 FOURSTATE_JOBS=4` ended `ALL FOUR LEVELS PASS` in 3 h 33 min: SIGNOFF PASS
on the four levels (29, 30, 30 and 30 checks, `record` 17 of 17 each), every own check,
four-state runs 20 of 20, 30 of 30, 50 of 50 and 50 of 50 (the longest 1,780 s against the 6,000
s limit), the net functions 12 of 12, the SRAM clock check with its bad cases, the base's, the
final's and the metal-only level's digests with their bad cases, and the views and the three
comparisons. `signoff run --release` passed on all four levels beside it, and `.ci/run`, in its
own clean clone of `ddc73b5` beside the release run, passed 23 steps in 1,624 s
(`runs/release.rst`). The four layouts are the same DEFs as in the working build, byte for byte,
the low-power level's that of run `lp_2`. The low-power level's figures in this README come
from run `lp_2`, its sign-off with `--record` and its own checks, unless a row names the release
run; the release run repeated them.

Release 1.3 adds level `rmsc_lp` (`runs/release_1_3_flow.rst`, `runs/power_1_3.rst`). It ended
SIGNOFF PASS with `--record` (29 checks, power 52.82 mW against the 55.0 mW goal, from 77.01 mW
in release 1.2), and its own checks pass:

- The RTL is the 1.2 RTL with one more patch (`eco/rtl_lp`): each SRAM wrapper puts the macro's
  clock behind a clock gate enabled by the registered select that drives `ce_in`. The
  specification's section Release 1.3 argues why every output and every stored word are those
  of 1.2, and the sign-off's `equiv`, `rtl`, `bench`, `gatesim`, `coverage` and `mutants` pass on
  the level with the metal-only level's bench entries unchanged.
- 20.81 mW of the saving rests on the SRAM timing views, which charge their clock pin's internal
  power (1.345 pJ) on every edge, selected or not. A memory that stopped its own clock when
  deselected would save far less from a gate in front of it.
- The level has its own steps around the clock tree (`flow/lp/`): they keep each SRAM pin on its
  gate, size the gate to ICGx5 beside the pin and hang the gate's clock input early on the free
  tree, so that the SRAM pins are 46.7 to 66.9 ps ahead of their input registers at FF with 255
  hold buffers before SRAM inputs (the final: 1,084). `make sram-clocks` fails unless each SRAM
  pin is on a gate of its own and 37 ps ahead at FF, and both failures were seen on bad inputs.
- The standard cells save 3.38 mW, 3.04 mW of it from merging the clock gates that share an
  enable by place (1,764 gates into 516), which shrinks the free clock tree.
- Its LEF equals the final's, and `make views-compare` lists every Liberty arc's difference
  against the final's (the largest at SS: `pdaf_valid` clock-to-output +134 ps, hold on
  `scan_in[2]` +118 ps, setup on `apb_paddr[5]` +155 ps, all inside the port budgets that the
  sign-off checks).
- The metal-only level is held to its 1.2 build by `make m1-digests` (324 digests,
  `signoff/final_m1_1.2.digests`), which fails as it must on a moved spare and an added box.
- The level's own checks pass on run `lp_2`: cell mix (SLVT 6.2%), scan shift (16 chains,
  12,652 flops), floorplan 12 of 12, macro check 9 of 9, spares and decap by region, the SRAM
  clock check with its bad cases, the views with their bad cases, and the four-state runs 50 of
  50 (the metal-only level's bench entries in their 1.2 parts; 16,596 s of runs, the longest 827
  s, in `make signoff-level`).
- `.ci/run` takes in the new level through placement with its checks, and runs the four levels'
  function checks side by side (`make signoff-functions`): CI PASS in 1,284 s alone in a clean
  clone of `9a3a689` with an empty HOME (1,295 s with set-up; the function checks 600 s), and in
  1,399 s at `42f939e` beside other runs.

The documents from commit `9920a07` on correct eight statements that those in tag `v1.3` make
about the same RTL (`runs/document_corrections.rst` lists them), so they hold for every release.

Known weaknesses of the frozen flows, kept as they are because the base and the final are held
to their releases: the base's and the final's ECO rounds read the sign-off's parasitics where
they are newer than the DEF (file dates), and `tools/pnr.mk` redoes pictures by file dates. The
releases rest on clean clones, where nothing is older than its inputs. The new level's stage and
GDS are redone by content, and its start is the final's routed block, checked by the final's
digests.

Open:

- The low-power level's placed netlist against the RTL in the team's checker ends without an
  answer, as the final's does (pending row `ci_equiv_lp`); CI compares it with its synthesized
  netlist, and the sign-off's `equiv` and `rtl` compare it with the RTL and pass.
- The merged clock gates of the low-power level cost hold buffers before register data pins
  (2,111 against 1,091 without the merge); setup and hold pass with the final's margins or
  better, and the channels stand at 62.0% of their 70% budget.
- The base's whole `reset_core` at 13 ns took 2,991 s in the four-state check of the release 1.2
  run and its `framing` at 13 ns 2,581 s, just under the half of the limit at which a test is
  split; in the release 1.3 run, with four runs at a time for each level, `reset_core` took
  1,579 s. A heavier load could take them over half, though not near the limit. The bench is
  locked since release 1.3, so they stay whole.
- Parts start at other times than their whole test, so in the four-state and gate-level runs an
  offset can meet `pclk` at another phase than in the whole test (`runs/bench_parts.rst`); the
  outcomes stay within those that the specification allows.
- The final revision's equivalence with the RTL in the team's checker ends without an answer
  (`tools/README.rst`). CI proves the final's placed netlist equal to its synthesized netlist
  instead, and the comparison with the RTL rests on the sign-off's own `equiv` and `rtl` checks,
  which pass.
- The final's clock skew (35.3 ps) is wider than the base's (29.2 ps), from the bank registers
  behind the banks' clock gates in the channels; it passes the sign-off.
- The channels hold 0.03 pF of decap, far below a tenth of their clock edge's need, because
  their rows are nearly full.
- A datapath fix finds four spare sets within about 29 um in the middle and 28 um in the
  channels (42 um at their ends), against the plan's 20 um, at the plan's 1% of cells.
- Four-state runs: a run from X throughout fails on every case at the first output beat, through
  the simulator's pessimism in AND-OR multiplexers with an unknown select and equal inputs
  (`runs/fourstate.rst`). The check starts the 60 flops of the word above at random values, and
  simulates each test of a run's list on its own.
- Mutant survivors: the base's two (argued in `tb/README.rst`), at all three levels.
- `make second-entry` checks the RTL only; on a netlist the probe finds no bank.
- The base has 42,992 placed cells against the planned 47,000 (clock gating removed the enable
  multiplexers; `GRAD_TERMS` is at its top).
- The decap capacitance and the spare plan's distances are estimates; dynamic drop is not
  analysed.
- The interface's count of beats taken while `m_axis_tready` is low and the specification's
  bound on the time to a status bit were measured with two benches that are not in the
  repository, and the committed bench checks neither. The bound's 12 `pclk` edges, which count
  synchronizer first stages that miss an edge, rest on a derivation that no RTL simulation can show
  (`runs/document_corrections.rst`).

Runs and their records are in `runs/`, the design review's findings and what covers each in
`doc/design_review.rst`, and the integration notes for the levels in `doc/integration.rst`.

## Building and testing

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It runs the model's
tests and regenerates the cases, then the sign-off's lock, design, bench, coverage and mutants
checks of all four levels side by side (`make signoff-functions`, each level's log in
`build/functions/`). For the base it synthesizes, places with the scan chains stitched, shifts
every chain in simulation and checks every flop against the chain order, proves the placed
netlist equal to the RTL, and runs the sign-off's early check and the floorplan check. For the
final revision and the low-power level it synthesizes their patched sources and places them,
proves the placed netlist equal to the synthesized one (with a bad case), and runs the early
check, the floorplan check and the macro placement check, with the latter's bad case once.
`make signoff` rebuilds the base, the final and the low-power level from a clean checkout to
GDS, the ECO stage included, then the metal-only change on the final's routed block, and runs
the whole sign-off and the project's own checks of the four levels side by side (cell mix, scan
shift, floorplan, four-state runs, the views and their checks; for the final the spare and decap
listing and the second staging entry run; for every later level the macro placement; for
release 1.2 the spare listing, the spares used, the net functions, the stage's bad cases and that
of the net functions; for the low-power level the spare listing and the SRAM clock check with its
bad cases). It then holds the base to its 1.0 digests, the final to its 1.1 digests and the
metal-only level to its 1.2 digests, each with its bad case, and compares the base's views with
the final's and the final's with the metal-only change's and the low-power level's. `LEVEL=rmsc_final`,
`LEVEL=rmsc_final_m1` or `LEVEL=rmsc_lp` selects a later level for any target. `make views` writes the hand-off views, `make units-picture` the
floorplan pictures by unit, `make figures` the port clock arrival and hold buffers by class, and
`make picture` draws `doc/layout.png`, and `make ir-maps` the static drop of each rail from the
sign-off's voltage files. `make spares LEVEL=rmsc_final` lists the final's spare cells and counts
its decap. `scripts/timing_triage.py` sorts a sign-off run's paths by class and unit, and
`scripts/region_charge.py` sums a sign-off run's power by floorplan region, and
`scripts/power_breakdown.py` by the sign-off's groups, unit, kind, threshold voltage and SRAM. A
bench test named `NAME_partK` in a design file runs part K of test `NAME` (`tb/README.rst`).

The project needs the programs below on the `PATH`. The team's synthesis, place-and-route,
simulation and equivalence tools are listed in `tools/README.rst` with their versions and the
steps that each runs. The router is taken from `PNR_ROUTER`.

| Program | Needed for |
|---|---|---|
| `signoff` | the sign-off in `make signoff`, `make signoff-function` and `make early` |
| the team's four tools | synthesis, layout, the scan shift and four-state simulations, the views' abstract and models, and equivalence in CI |
| OpenROAD flow scripts with the ASAP7 platform, at `FLOW_HOME` (`/opt/orfs/flow` by default) | every layout stage, and the kit's Liberty files, LEFs and cell models that the scan shift and four-state runs read |
| `openroad` | layout pictures, the netlist of a placed DEF, and the read-back and route checks of the abstract |
| `sta` (OpenSTA) | the Liberty and model checks of the views |
| `klayout` | the GDS merge inside the flow scripts |
| Verilator | `make sim` and the sign-off's own bench runs |
| GNU make, bash, coreutils, sed, grep, awk, find, `cmp` and GNU `time` | the Makefile, the make includes and the flow scripts |
| `patch` and `rsync` | `scripts/apply_eco.sh` and `scripts/apply_patches.sh`, which build the later levels' sources |

The project's Python scripts run in the interpreter that `PYTHON` names (`python3` by default).
Besides the standard library it must have these modules:

| Module | Imported by |
|---|---|---|
| NumPy | the reference model in `model/`, and so its tests and the three case generators; `scripts/net_functions.py` (`make m1-functions`) |
| pytest | the model's tests (`make model-test`) |
| `klayout` (KLayout's Python package) | `flow/abstract_outline.py` and `checks/views_check.py` in the views step of `make signoff`, and `scripts/unit_picture.py` |

`checks/floorplan_check.py` is run by the `python3` on the `PATH`, not by `PYTHON`, in
`make signoff` and in the floorplan check. It needs the standard library only. The flow scripts
run their own helpers in `/usr/bin/python3` (their `PYTHON_EXE`), which must have PyYAML.

## Layout of the repository

| Folder | Contents |
|---|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | Python reference model and its tests |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` simulation models of the macros and the clock gate |
| `tb/`, `tests/` | testbench, scan shift bench, case generator and cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | floorplan generator and the flow's hooks and stage scripts |
| `checks/`, `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `tools/` | make includes and scripts of the team's tools |
| `runs/` | run table and records |
