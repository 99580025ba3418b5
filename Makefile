# Gigue-RMSC: model, testbench, synthesis, layout and sign-off. `make` rebuilds every result; `make ci` is the CI run.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PYTHON ?= python3
CORES ?= 4
RTL_FILES := $(shell $(PYTHON) scripts/design.py files 2>/dev/null)
MODELS := $(wildcard rtl/models/*.sv)

# A step fails at once where one of its tools is missing.
need = @for tool in $(1); do command -v $$tool >/dev/null || { echo "$@: $$tool is not installed"; exit 1; }; done

CELL_MIX_ARGS := --max-slvt-pct 25 --refuse 'DFFHQx4*' --refuse 'DFFLQx4*' --refuse 'DFFASRHQN*' --refuse 'DHL*' --refuse 'DLL*'

include tools/synth.mk tools/pnr.mk tools/scan.mk tools/views.mk

# Files that the layout flow leaves; signoff/rmsc.toml names the final ones
PLACED_DEF ?= $(PNR_RESULTS)/3_place.def
PLACED_NETLIST ?= build/placed/rmsc.v
FINAL_NETLIST ?= $(PNR_RESULTS)/6_final.v

all: ci

# Reference model and test inputs

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

# Testbench in Verilator, with the runs that design.json lists

sim: design.json
	$(PYTHON) scripts/run_bench.py --out build/sim --models $(MODELS)

# Checks on the placed design

equiv-placed: place
	$(call need,openroad)
	mkdir -p $(dir $(PLACED_NETLIST))
	DEF=$(PLACED_DEF) VERILOG=$(PLACED_NETLIST) openroad -no_init -exit scripts/def_to_verilog.tcl \
	    > $(PLACED_NETLIST).log 2>&1 || { tail -20 $(PLACED_NETLIST).log; exit 1; }
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST) EQUIV_DIR=build/equiv-placed

early: place
	$(call need,signoff)
	signoff run signoff/rmsc.toml --early $(PLACED_DEF) --out build/signoff-early -j $(CORES)

floorplan-check: place
	$(MAKE) --no-print-directory floorplan_check

# The README's picture of the routed block, drawn by the open layout viewer
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture: $(PNR_RESULTS)/6_final.def
	$(call need,openroad)
	DEF=$< PICTURE=doc/layout.png LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	    $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_picture.tcl > build/picture.log 2>&1 || { tail -20 build/picture.log; exit 1; }

# Sign-off: the function checks in CI, the whole run outside it

signoff-function: design.json
	$(call need,signoff)
	signoff run signoff/rmsc.toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(CORES)

# The sign-off command, then the project's own checks on the final layout: the SLVT share and
# cell kinds, the scan shift through every chain, and the floorplan check.
signoff: synth eco
	$(call need,signoff)
	status=0; \
	signoff run signoff/rmsc.toml --out build/signoff/rmsc -j $(CORES) || status=1; \
	$(PYTHON) scripts/cell_mix.py $(FINAL_NETLIST) $(CELL_MIX_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=build/scan-final || status=1; \
	python3 checks/floorplan_check.py --def $(PNR_RESULTS)/6_final.def --params flow/floorplan_params.tcl \
	    --settings flow/config.mk || status=1; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS OR SIGN-OFF FAILED"; fi; \
	exit $$status

# CI: each step in order, stopping at the first that fails or runs over its time

CI_STEPS := model-test cases signoff-function synth place scan-shift scan-shift-bad equiv-placed early floorplan-check
CI_STEP_SECONDS ?= 1800

ci:
	@started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    begun=$$(date +%s); status=0; \
	    timeout $(CI_STEP_SECONDS) $(MAKE) --no-print-directory $$step || status=$$?; \
	    took=$$(( $$(date +%s) - begun )); \
	    if [ $$status -eq 124 ]; then echo "CI FAIL: $$step ran over $(CI_STEP_SECONDS) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then echo "CI FAIL: $$step failed (exit $$status) after $$took s"; exit 1; fi; \
	    echo "=== $$step passed in $$took s"; \
	done; \
	echo "CI PASS: $(words $(CI_STEPS)) steps ($(CI_STEPS)) in $$(( $$(date +%s) - started )) s"

.PHONY: all model-test cases sim equiv-placed early floorplan-check signoff-function signoff ci picture
