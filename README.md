# Gigue-RMSC

Gigue-RMSC is the Quad-Bayer-to-Bayer remosaic engine of a phone ISP's camera pipe. It takes a
Quad-Bayer raw stream on AXI4-Stream, two 10-bit pixels a cycle at 1.06 GHz, keeps the last eight
lines of a stripe of up to 3,072 pixels in eight SRAMs, corrects the phase-detect pixels, scores
eight edge directions per pixel, chooses one under a one-cycle consistency rule and rebuilds each
pixel at its Bayer color. It is one flat ASAP7 block with an L-shaped outline and nine SRAM
macros. This repository holds the base revision, which is signed off.

![Routed block: the SRAM wall on the west, the direction SRAM in the north strip, the notch in the north-east; clock nets shown](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run at commit `e9610b7` on the routed, ECO-mended block of
run `pnr` with the frozen outline (recorded in `runs/signoff.csv`), unless the row names
another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS with 5% OCV, 30 ps uncertainty | 943 ps | setup +57.1 ps | sign-off |
| APB clock | 5 ns | met (within the setup figure) | sign-off |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +23.4 ps SS, +8.8 ps FF | sign-off |
| Scan shift at 100 MHz | met | setup +6.83 ns; 16 chains shift in simulation | sign-off, `make scan-shift` |
| Port budgets (380, 470, 330 ps, 2.25 ns) | met from the mean arrival | met; port registers within 11.0 ps of the mean | sign-off |
| Throughput, full-width workload | >= 1.99 pixels/cycle | 1.9977 | bench `workload` in the sign-off run |
| SLVT share | <= 25% of cells | 7.8% | `scripts/cell_mix.py` on the final netlist, `make signoff` |
| Utilization on the L less macros | 44% | 43.9% routed (40.5% at placement) | floorplan check on run `pnr`, and in `make signoff` at `e72b17d` |
| Placed cells | about 47,000 | 42,992, `GRAD_TERMS` = 10 | sign-off |
| Static IR drop per rail at SS | <= 3% | 2.00% | sign-off (SRAM power an estimate) |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations, 0 DRC markers | sign-off |
| Coverage, lines and branches | >= 90% | 99.5%, 99.5% | sign-off |
| Mutants caught | 85% and 70% | 96.7% and 95.0% | sign-off |

All paths through the SRAMs rest on their typical-only timing views and are estimates, as are the
SRAMs' share of power and the IR drop.

## Status

Closed for the base revision: the specification and interface, the reference model, the RTL of
every unit, the testbench (eleven runs, Verilator and the four-state simulator), constraints for
both modes, synthesis with clock gating, scan chains, floorplan, power grid, clock trees,
routing, fill, GDS, the ECO stage, the hand-off views, and a whole sign-off run with SIGNOFF PASS.
The RTL is frozen as signed off: from there on an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed at 191.268 um by 176.58 um (33,774 um2 of bounding
box) with a 63.558 um by 70.47 um notch, sized from the routed block's cell area.

Open:

- The final revision (false-color suppression) is not built yet.
- The line controller sends each write word as one 120-bit bus to all banks, where the plan keeps
  wide buses at the macros; it routes, but it keeps the bank logic from being fenced into its
  channels (`runs/freeze.rst`).
- The block has 42,992 placed cells against the planned 47,000: clock gating removed the enable
  multiplexers, and `GRAD_TERMS` is at the top of its range.
- Two mutants survive, each with a written argument that no port shows them (`tb/README.rst`).
- A four-state run of the final netlist on the `reset_both` case shows unknown pixel data after
  both resets; the sign-off's gate-level runs from random starts pass. It has not been looked
  into further.

Runs and their records are in `runs/`. The design review's findings and what covers each are in
`doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Building and testing

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It runs the model's
tests, regenerates the cases, runs `signoff` on lock, design, bench, coverage and mutants,
synthesizes, places with the scan chains stitched, shifts every chain in simulation, proves the
placed netlist equal to the RTL, runs the sign-off's early check on the placed DEF and the
floorplan check, in about 7 minutes. `make signoff` rebuilds the block from a clean checkout to
GDS, the ECO stage included, and runs the whole sign-off and the project's own checks.
`make views` writes the hand-off views, and `make picture` draws `doc/layout.png`.

The project needs the `signoff` command (the sign-off), the team's synthesis, place-and-route,
simulation and equivalence tools (see `tools/README.rst`), the OpenROAD flow scripts with the
ASAP7 platform, OpenROAD, Verilator, Python 3 with NumPy and pytest, and GNU make.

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
