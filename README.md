# Gigue-RMSC

Gigue-RMSC is the Quad-Bayer-to-Bayer remosaic engine of a phone ISP's camera pipe. It takes a
Quad-Bayer raw stream on AXI4-Stream, two 10-bit pixels a cycle at 1.06 GHz, keeps the last eight
lines of a stripe of up to 3,072 pixels in eight SRAMs, corrects the phase-detect pixels, scores
eight edge directions per pixel, chooses one under a one-cycle consistency rule and rebuilds each
pixel at its Bayer color. It is one flat ASAP7 block with an L-shaped outline and nine SRAM
macros. This repository holds the base revision and the final revision with false-color
suppression; both are signed off.

![Routed block: the SRAM wall on the west, the direction SRAM in the north strip, the notch in the north-east; clock nets shown](doc/layout.png)

## Targets and results

Both revisions are delivered: the base revision `rmsc` and the final revision `rmsc_final`, which
adds false-color suppression and is laid out inside the base's outline, pins and macro placement.
Figures come from the whole sign-off runs recorded in `runs/signoff.csv`: the base's at commit
`e9610b7` on run `pnr` (repeated with SIGNOFF PASS and the same figures at `644f5e2`), the
final's on run `pnr_final` as laid out by the settings of `b6b7bc3` and recorded at `7dd7a7e`,
unless a row names another source. The release 1.0 run from a clean clone of `57c8003` rebuilt both
and gave the same figures (`runs/release.rst`).

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Core clock at SS with 5% OCV, 30 ps uncertainty | 943 ps | setup +57.1 ps | setup +53.7 ps | sign-off |
| APB clock | 5 ns | met | met | sign-off |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +23.4 ps SS, +8.8 ps FF | +22.6 ps SS, +8.8 ps FF | sign-off |
| Scan shift at 100 MHz | met | setup +6.83 ns | setup +6.92 ns | sign-off |
| Port budgets (380, 470, 330 ps, 2.25 ns) | met from the mean arrival | met; port skew 11.0 ps | met; port skew 13.2 ps | sign-off |
| Throughput, full-width workload | >= 1.99 pixels/cycle | 1.9977 | 1.9977 | bench `workload` |
| SLVT share | <= 25% of cells | 7.8% | 6.1% | `scripts/cell_mix.py`, flow report |
| Utilization on the L less macros | 44% base, about 48% final | 43.9% | 48.7% | floorplan check |
| Placed cells | about 47,000 and 51,000 | 42,992 | 47,037 | sign-off |
| Static IR drop per rail at SS | <= 3% | 2.00% | 1.16% | sign-off (SRAM power an estimate) |
| Signal routing | M1 to M7 | 0 router violations, 0 DRC markers | 0, 0 | sign-off |
| Coverage, lines and branches | >= 90% | 99.5%, 99.5% | 99.5%, 99.6% | sign-off |
| Mutants caught, all and control | 85% and 70% | 96.7%, 95.0% | 96.7%, 95.0% | sign-off |
| Outline, pins and pin order as the base's | frozen | | passes | sign-off `frozen` |
| Macro names, places and orientations as the base's | frozen | | 9 of 9 | `checks/macro_check.py` |
| Mean `clk` arrival at the port registers against the base's | within 10 ps at SS and FF | | -2.2 ps SS, -2.4 ps FF | sign-off figures |
| Spare cells for metal-only changes | about 1%, middle and channels | | 432 (96 in the channels) | flow log |
| Four-state run of every case on the final netlist | no unknown on a valid port | 18 of 18 runs | 26 of 26 runs | `make signoff`, release run at `57c8003` |

All paths through the SRAMs rest on their typical-only timing views and are estimates, as are the
SRAMs' share of power and the IR drop.

![Cells by unit with the density regions, final revision (run pnr_final)](doc/units_rmsc_final.png)

## Status

Closed: the specification and interface of both revisions, the reference model, the RTL of every
unit, the final revision's RTL and test changes as patches in `eco/` applied to a copy of the
frozen base, the testbench (twelve run entries, Verilator and the four-state simulator), both
modes' constraints, synthesis with clock gating, scan with the chain order checked in simulation,
floorplan, grid, clock trees, routing, fill, GDS, the ECO stage and the hand-off views of both
revisions, and a whole sign-off run with SIGNOFF PASS for each. The final revision's `clk` port
registers arrive within 2.4 ps of the base's at SS and FF, and 96 of its 432 spare cells stand in
the pin channels. The base is frozen as signed off and rebuilds to the same DEF, byte for byte,
from a clean clone. The outline is 191.268 um by 176.58 um (33,774 um2 of bounding box) with a
63.558 um by 70.47 um notch. `doc/units_rmsc.png` and `doc/units_rmsc_final.png` show the two
floorplans by unit, and `doc/layout.png` the base's routed block.

Release 1.0 is commit `57c8003` (tag `v1.0`). From a clean clone of it with an empty HOME,
`make signoff` ended `BOTH LEVELS PASS` (SIGNOFF PASS on both levels, the final's with its
frozen outline, pins and pin order, and every own check passing: cell mix, scan shift, floorplan
check, macro placement, four-state runs 18 of 18 and 26 of 26, views and their comparison),
`signoff run --release` passed on both configurations, and `.ci/run` passed (`runs/release.rst`).
The commits after it change only records, documents, the pending list and the triage script's
unit table.

Open:

- The final revision's equivalence with the RTL in the team's checker ends without an answer
  (`tools/README.rst`). CI proves the final's placed netlist equal to its synthesized netlist
  instead, and the comparison with the RTL rests on the sign-off's own `equiv` and `rtl` checks,
  which pass.
- The final's clock skew (36.8 ps) is wider than the base's (29.2 ps), from the bank registers
  behind the banks' clock gates in the channels; it passes the sign-off.
- Four-state runs: a run from X throughout fails on every case at the first output beat, through
  the simulator's pessimism in AND-OR multiplexers with an unknown select and equal inputs
  (`runs/fourstate.rst`). The check starts the 60 flops of the word above at random values, and
  simulates each test of a run's list on its own, so a test no longer follows the one before it
  in the same four-state simulation.
- Mutant survivors: the base's two (argued in `tb/README.rst`), in both revisions.
- CI took 32 minutes at the release commit while the release's four-state runs shared the
  machine, against about 20 asked for; alone it took 20 minutes at `09704d4` and 17 at `537d09f`.
- The final revision's layout runs were judged on the flow's slack and hold-buffer figures; the
  timing triage table was made on the signed-off final only (`runs/triage.rst`).
- The scan shift check takes the final's chain order traced at placement where that file is newer
  than the placed DEF, so its choice rests on file dates (`runs/scan_order.rst`).
- Nothing in the bench fails if a later change stops `final_short_words` from reaching the line
  banks' second staging entry; that it is reached was shown with a probe that is not kept.
- The block has 42,992 placed cells against the planned 47,000 in the base (clock gating removed
  the enable multiplexers; `GRAD_TERMS` is at its top).

Runs and their records are in `runs/`, the design review's findings and what covers each in
`doc/design_review.rst`, and the integration notes for both revisions in `doc/integration.rst`.

## Building and testing

`make ci` is the test command; `.ci/run` installs what it uses and calls it. For the base it runs
the model's tests, regenerates the cases, runs `signoff` on lock, design, bench, coverage and
mutants, synthesizes, places with the scan chains stitched, shifts every chain in simulation and
checks every flop against the chain order, proves the placed netlist equal to the RTL, and runs the
sign-off's early check and the floorplan check. For the final revision it applies the patches of
`eco/`, runs the same function checks, synthesis and placement, proves the placed netlist equal to
the synthesized one (with a bad case), and runs the early check, the floorplan check, and the macro
placement check and its bad case. `make signoff` rebuilds both levels from a clean checkout to
GDS, the ECO stage included, the base first, and then runs the whole sign-off and the project's
own checks of both levels side by side (cell mix, scan shift, floorplan, four-state runs, macro placement for the final,
the views and their checks), then compares the two revisions' views. `LEVEL=rmsc_final` selects the
final revision for any target. `make views` writes the hand-off views, `make units-picture` the
floorplan pictures by unit, `make figures` the port clock arrival and hold buffers by class, and
`make picture` draws `doc/layout.png`. `scripts/timing_triage.py` sorts a sign-off run's paths by
class and unit.

The project needs the programs below on the `PATH`. The team's synthesis, place-and-route,
simulation and equivalence tools are listed in `tools/README.rst` with their versions and the
steps that each runs. The router is taken from `PNR_ROUTER`.

| Program | Needed for |
|---|---|
| `signoff` | the sign-off in `make signoff`, `make signoff-function` and `make early` |
| the team's four tools | synthesis, layout, the scan shift and four-state simulations, the views' abstract and models, and equivalence in CI |
| OpenROAD flow scripts with the ASAP7 platform, at `FLOW_HOME` (`/opt/orfs/flow` by default) | every layout stage, and the kit's Liberty files, LEFs and cell models that the scan shift and four-state runs read |
| `openroad` | layout pictures, the netlist of a placed DEF, and the read-back and route checks of the abstract |
| `sta` (OpenSTA) | the Liberty and model checks of the views |
| `klayout` | the GDS merge inside the flow scripts |
| Verilator | `make sim` and the sign-off's own bench runs |
| GNU make, bash, coreutils, sed, grep, awk, find, `cmp` and GNU `time` | the Makefile, the make includes and the flow scripts |
| `patch` and `rsync` | `scripts/apply_eco.sh`, which builds the final revision's sources |

The project's Python scripts run in the interpreter that `PYTHON` names (`python3` by default).
Besides the standard library it must have these modules:

| Module | Imported by |
|---|---|
| NumPy | the reference model in `model/`, and so its tests and both case generators |
| pytest | the model's tests (`make model-test`) |
| `klayout` (KLayout's Python package) | `flow/abstract_outline.py` and `checks/views_check.py` in the views step of `make signoff`, and `scripts/unit_picture.py` |

`checks/floorplan_check.py` is run by the `python3` on the `PATH`, not by `PYTHON`, in
`make signoff` and in the floorplan check. It needs the standard library only. The flow scripts
run their own helpers in `/usr/bin/python3` (their `PYTHON_EXE`), which must have PyYAML.

## Layout of the repository

| Folder | Contents |
|---|---|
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
