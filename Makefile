# Gigue-RMSC: model, testbench, synthesis, layout and sign-off. `make` rebuilds every result; `make ci` is the CI run.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PYTHON ?= python3
CORES ?= 4

# Levels
# The base revision rmsc is frozen as signed off. The final revision rmsc_final is the base's RTL
# and testbench with the patches in eco/ applied to a copy, laid out in the base's floorplan with
# its own settings. LEVEL selects one; `make signoff` and `make ci` run both.
LEVEL ?= rmsc
ifeq ($(LEVEL),rmsc)
DESIGN_FILE := design.json
LEVEL_BUILD := build
SYNTH_DIR := build/synth
PNR_RUN ?= pnr
PNR_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/rmsc.toml
LEVEL_LAYOUT := eco
else ifeq ($(LEVEL),rmsc_final)
DESIGN_FILE := design_final.json
LEVEL_BUILD := build/final
SYNTH_DIR := build/final/synth
PNR_RUN ?= pnr_final
PNR_CONFIG := flow/final/config.mk
PNR_STAGES := flow/final/stages.mk
PNR_ECO_SCRIPT := flow/final/eco.tcl
SIGNOFF_CONFIG := signoff/rmsc_final.toml
LEVEL_LAYOUT := eco
else ifeq ($(LEVEL),rmsc_final_m1)
DESIGN_FILE := design_final_m1.json
LEVEL_BUILD := build/final_m1
SYNTH_DIR := build/final_m1/synth
PNR_RUN ?= pnr_final_m1
PNR_CONFIG := flow/final_m1/config.mk
SIGNOFF_CONFIG := signoff/rmsc_final_m1.toml
LEVEL_LAYOUT := eco-m1
else ifeq ($(LEVEL),rmsc_lp)
DESIGN_FILE := design_lp.json
LEVEL_BUILD := build/lp
SYNTH_DIR := build/lp/synth
PNR_RUN ?= pnr_lp
PNR_CONFIG := flow/lp/config.mk
PNR_STAGES := flow/final/stages.mk flow/lp/stages.mk
PNR_ECO_SCRIPT := flow/final/eco.tcl
SIGNOFF_CONFIG := signoff/rmsc_lp.toml
LEVEL_LAYOUT := eco
else
$(error LEVEL is rmsc, rmsc_final, rmsc_final_m1 or rmsc_lp, not $(LEVEL))
endif
export DESIGN_FILE

RTL_FILES := $(shell $(PYTHON) scripts/design.py files 2>/dev/null)
BENCH_FILES := $(shell $(PYTHON) scripts/design.py bench.files 2>/dev/null)
MODELS := $(wildcard rtl/models/*.sv)

# Release 1.2 (rmsc_final_m1) is the final's routed block with a metal-only change, made by the
# stage in tools/metal_eco.mk (make eco-m1) in place of a layout flow.

# The final revision's sources: a copy of rtl/ and tb/ with every patch of eco/rtl and then of
# eco/tb applied in name order. A patch that does not apply exactly stops the build. Files whose
# content did not change keep their dates, so only what a patch changed is rebuilt.
FINAL_SRC := build/final/src
FINAL_INPUTS := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv eco/rtl/*.patch eco/tb/*.patch) scripts/apply_eco.sh

final-src: $(FINAL_SRC)/applied.txt

$(FINAL_SRC)/applied.txt: $(FINAL_INPUTS)
	scripts/apply_eco.sh $(FINAL_SRC)

$(filter $(FINAL_SRC)/%,$(RTL_FILES) $(BENCH_FILES)): | $(FINAL_SRC)/applied.txt

# Release 1.2's sources: the final's patches, then those of eco/rtl_m1 and eco/tb_m1
FINAL_M1_SRC := build/final_m1/src
FINAL_M1_PATCHES := eco/rtl eco/tb eco/rtl_m1 eco/tb_m1
FINAL_M1_INPUTS := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.rst $(addsuffix /*.patch,$(FINAL_M1_PATCHES))) \
	scripts/apply_patches.sh

final-m1-src: $(FINAL_M1_SRC)/applied.txt

$(FINAL_M1_SRC)/applied.txt: $(FINAL_M1_INPUTS)
	scripts/apply_patches.sh $(FINAL_M1_SRC) $(FINAL_M1_PATCHES)

$(filter $(FINAL_M1_SRC)/%,$(RTL_FILES) $(BENCH_FILES)): | $(FINAL_M1_SRC)/applied.txt

# Release 1.3's sources: those of release 1.2 with the patches of eco/rtl_lp
LP_SRC := build/lp/src
LP_PATCHES := $(FINAL_M1_PATCHES) eco/rtl_lp
LP_INPUTS := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.rst $(addsuffix /*.patch,$(LP_PATCHES))) \
	scripts/apply_patches.sh

lp-src: $(LP_SRC)/applied.txt

$(LP_SRC)/applied.txt: $(LP_INPUTS)
	scripts/apply_patches.sh $(LP_SRC) $(LP_PATCHES)

$(filter $(LP_SRC)/%,$(RTL_FILES) $(BENCH_FILES)): | $(LP_SRC)/applied.txt

# A step fails at once where one of its tools is missing.
need = @for tool in $(1); do command -v $$tool >/dev/null || { echo "$@: $$tool is not installed"; exit 1; }; done

CELL_MIX_ARGS := --max-slvt-pct 25 --refuse 'DFFHQx4*' --refuse 'DFFLQx4*' --refuse 'DFFASRHQN*' --refuse 'DHL*' --refuse 'DLL*'

include tools/synth.mk tools/pnr.mk tools/scan.mk tools/views.mk tools/fourstate.mk tools/metal_eco.mk

# Files that the layout flow leaves; the sign-off configuration names the final ones
PLACED_DEF ?= $(PNR_RESULTS)/3_place.def
PLACED_NETLIST ?= $(LEVEL_BUILD)/placed/rmsc.v
FINAL_NETLIST ?= $(PNR_RESULTS)/6_final.v

all: ci

# Reference model and test inputs

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

# Testbench in Verilator, with the runs that design.json lists

sim: $(DESIGN_FILE) $(RTL_FILES) $(BENCH_FILES)
	$(PYTHON) scripts/run_bench.py --out $(LEVEL_BUILD)/sim --models $(MODELS)

# The final bench's second staging entry check: final_short_words alone, with the seed of its
# run in design_final.json, the line bank probe compiled in and +second_entry_check. The probe
# stays out of design_final.json because the sign-off's bench must not reach inside the design,
# so this run has its own design file in the build folder.
SECOND_ENTRY_DIR := $(LEVEL_BUILD)/second-entry
SECOND_ENTRY_PROBE := $(FINAL_SRC)/tb/rmsc_tb_staging_probe.sv

second-entry: $(DESIGN_FILE) $(RTL_FILES) $(BENCH_FILES) $(FINAL_SRC)/applied.txt
	@if [ "$(LEVEL)" != rmsc_final ]; then echo "$@: the probe is in the final bench only, run it with LEVEL=rmsc_final"; exit 1; fi
	mkdir -p $(SECOND_ENTRY_DIR)
	rm -f $(SECOND_ENTRY_DIR)/run0.log
	$(PYTHON) -c 'import json, shlex, sys; \
	    design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    runs = [shlex.split(run) for run in bench["plusargs"]]; \
	    runs = [run for run in runs if any(word.startswith("+test=") and "final_short_words" in word[6:].split(",") for word in run)]; \
	    len(runs) == 1 or sys.exit(f"second-entry: {len(runs)} runs of final_short_words in {sys.argv[1]}, not one"); \
	    settings = [word for word in runs[0] if not word.startswith("+test=")]; \
	    bench["files"] = bench["files"] + [sys.argv[2]]; \
	    bench["plusargs"] = [" ".join(["+test=final_short_words"] + settings + ["+second_entry_check"])]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(DESIGN_FILE) $(SECOND_ENTRY_PROBE) $(SECOND_ENTRY_DIR)/design.json
	DESIGN_FILE=$(SECOND_ENTRY_DIR)/design.json $(PYTHON) scripts/run_bench.py --out $(SECOND_ENTRY_DIR) \
	    --models $(MODELS) --threads 4 || { grep -s "second staging entry\|^ERROR" $(SECOND_ENTRY_DIR)/run0.log; exit 1; }
	grep "^second staging entry: " $(SECOND_ENTRY_DIR)/run0.log
	grep -Eq "^second staging entry: [1-9][0-9]* cycles with a word waiting, [1-9][0-9]* banks probed$$" $(SECOND_ENTRY_DIR)/run0.log \
	    || { echo "$@: no cycle with a word waiting in a second staging entry"; exit 1; }

.PHONY: second-entry

# Checks on the placed design

equiv-placed: place
	$(call need,openroad)
	mkdir -p $(dir $(PLACED_NETLIST))
	DEF=$(PLACED_DEF) VERILOG=$(PLACED_NETLIST) openroad -no_init -exit scripts/def_to_verilog.tcl \
	    > $(PLACED_NETLIST).log 2>&1 || { tail -20 $(PLACED_NETLIST).log; exit 1; }
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(LEVEL_BUILD)/equiv-placed

# The placed netlist against the synthesized one, and the bad case with an inverted port buffer
equiv-placed-gates: place
	$(call need,openroad)
	mkdir -p $(dir $(PLACED_NETLIST))
	DEF=$(PLACED_DEF) VERILOG=$(PLACED_NETLIST) openroad -no_init -exit scripts/def_to_verilog.tcl \
	    > $(PLACED_NETLIST).log 2>&1 || { tail -20 $(PLACED_NETLIST).log; exit 1; }
	$(MAKE) --no-print-directory equiv-gates NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-gates-bad NETLIST=$(PLACED_NETLIST)

early: place
	$(call need,signoff)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(LEVEL_BUILD)/signoff-early -j $(CORES)

floorplan-check: place
	$(MAKE) --no-print-directory floorplan_check

# The README's picture of the routed block, drawn by the open layout viewer
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_FILE ?= $(if $(filter rmsc_lp,$(LEVEL)),doc/layout_rmsc_lp.png,doc/layout.png)
picture: $(PNR_RESULTS)/6_final.def
	$(call need,openroad)
	DEF=$< PICTURE=$(PICTURE_FILE) LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	    $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_picture.tcl > build/picture.log 2>&1 || { tail -20 build/picture.log; exit 1; }

# Clock arrival at the port registers, hold buffers by class and scan links across leaf clock
# nets, on the routed block of either level (log figures_6_final.log of the run)
figures: $(PNR_RESULTS)/6_final.odb
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/final/figures.tcl) RUN_LOG_NAME_STEM=figures_6_final \
	    FIGURES_STAGE=6_final
	grep -h '^final:' $(PNR_LOGS)/figures_6_final.log

# SRAM clocks of the low-power level's routed block: each SRAM clock pin on a gate of its own and
# at least 37 ps ahead of its input registers at the fast corner, with the figures at both corners
# (log sram_clocks.log of the run). The same figures of the final come with SRAM_GATES=0, and the
# two bad cases, an SRAM pin taken off its gate and a gate hung late, must fail.
SRAM_GATES ?= 1
SRAM_ADVANCE_MIN ?= 37

sram-clocks: $(PNR_RESULTS)/6_final.odb
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/lp/sram_clocks.tcl) RUN_LOG_NAME_STEM=sram_clocks \
	    SRAM_GATES=$(SRAM_GATES) SRAM_ADVANCE_MIN=$(SRAM_ADVANCE_MIN) > $(PNR_LOGS)/sram_clocks.out 2>&1 \
	    || { grep -h '^sram clocks:\|^SRAM CLOCKS\|FLOW CHECK' $(PNR_LOGS)/sram_clocks.log; exit 1; }
	grep -h '^sram clocks:\|^SRAM CLOCKS' $(PNR_LOGS)/sram_clocks.log

sram-clocks-bad: $(PNR_RESULTS)/6_final.odb
	@if [ "$(LEVEL)" != rmsc_lp ]; then echo "$@: run it with LEVEL=rmsc_lp"; exit 1; fi
	for damage in ungated late; do \
	    status=0; $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/lp/sram_clocks.tcl) RUN_LOG_NAME_STEM=sram_clocks_$$damage \
	        SRAM_GATES=1 SRAM_ADVANCE_MIN=$(SRAM_ADVANCE_MIN) SRAM_CLOCK_DAMAGE=$$damage \
	        > $(PNR_LOGS)/sram_clocks_$$damage.out 2>&1 || status=$$?; \
	    grep -h 'FAIL' $(PNR_LOGS)/sram_clocks_$$damage.log || true; \
	    case $$damage in ungated) expected='is not driven by a clock gate of its own';; late) expected='ahead of its input registers at the fast corner, under';; esac; \
	    if [ $$status -ne 0 ] && grep -q "$$expected" $(PNR_LOGS)/sram_clocks_$$damage.log; then \
	        echo "sram-clocks-bad: the check failed on the $$damage case, as it must"; \
	    else echo "sram-clocks-bad: the check did not catch the $$damage case (exit $$status)"; exit 1; fi; \
	done

.PHONY: sram-clocks sram-clocks-bad

# Spare cells and decap of the final revision's routed block: the listing of every spare in
# spare_cells.tsv, tables by set, region and clock domain, and the decap by region against its
# stated amount
spares: $(PNR_RESULTS)/6_final.odb
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/final/spares_report.tcl) RUN_LOG_NAME_STEM=spares_6_final \
	    > $(PNR_LOGS)/spares_6_final.out 2>&1 || { tail -30 $(PNR_LOGS)/spares_6_final.out; exit 1; }
	grep -h -E '^(spares|decap):' $(PNR_LOGS)/spares_6_final.log

# Floorplan picture by unit, with the density regions and their densities from the floorplan check
# Each level gives its own picture and settings (make units-picture LEVEL=rmsc_final). The
# metal-only change keeps the final's placement, so it is held to the final's budgets.
UNITS_DEF ?= $(PNR_ROUTED_DEF)
UNITS_PARAMS ?= flow/floorplan_params.tcl
ifeq ($(LEVEL),rmsc)
UNITS_BUDGETS ?=
else
UNITS_BUDGETS ?= flow/final/floorplan_budgets.tcl
endif
UNITS_PICTURE ?= doc/units_$(LEVEL).png

# Released layout runs, named in the pictures' titles and notes in place of the build folder
RUN_NAME_rmsc ?= pnr
RUN_NAME_rmsc_final ?= f11_9
RUN_NAME_rmsc_final_m1 ?= m1_2
RUN_NAME_rmsc_lp ?= lp_2

units-picture: $(UNITS_DEF)
	$(PYTHON) scripts/unit_picture.py --def $< --stage final --level $(LEVEL) --run $(RUN_NAME_$(LEVEL)) \
	    --params $(UNITS_PARAMS) \
	    --settings $(PNR_CONFIG) $(if $(UNITS_BUDGETS),--budgets $(UNITS_BUDGETS)) \
	    $(addprefix --lef ,$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x128.lef \
	    $(ASAP7_LEF)/fakeram_256x64.lef) --out $(UNITS_PICTURE)

# Static IR drop maps of every level and both rails from the sign-off's voltage files, with the
# worst point and the grid around it on the console. Another run's folders can be given instead
# (make ir-maps IR_RUN_rmsc=... IR_RUN_rmsc_final=... IR_MAPS=...). The metal-only level is drawn
# only once its sign-off has left an IR run folder.
IR_RUN_rmsc ?= build/signoff/rmsc/ir
IR_RUN_rmsc_final ?= build/signoff/rmsc_final/ir
IR_RUN_rmsc_final_m1 ?= build/signoff/rmsc_final_m1/ir
IR_RUN_rmsc_lp ?= build/signoff/rmsc_lp/ir
IR_DEF_rmsc ?= build/pnr/results/asap7/rmsc/base/6_final.def
IR_DEF_rmsc_final ?= build/pnr_final/results/asap7/rmsc/base/6_final.def
IR_DEF_rmsc_final_m1 ?= build/pnr_final_m1/results/asap7/rmsc/base/6_final.def
IR_DEF_rmsc_lp ?= build/pnr_lp/results/asap7/rmsc/base/6_final.def
IR_LEVELS ?= rmsc rmsc_final $(if $(wildcard $(IR_RUN_rmsc_final_m1)),rmsc_final_m1) $(if $(wildcard $(IR_RUN_rmsc_lp)),rmsc_lp)
IR_MAPS ?= doc
ir-maps:
	$(if $(filter rmsc_final_m1,$(IR_LEVELS)),,@echo "ir-maps: $(IR_RUN_rmsc_final_m1) does not exist, rmsc_final_m1 not drawn")
	for entry in $(foreach level,$(IR_LEVELS),"$(level) $(IR_RUN_$(level)) $(IR_DEF_$(level)) $(RUN_NAME_$(level))"); do \
	    set -- $$entry; \
	    for rail in VDD VSS; do \
	        $(PYTHON) scripts/ir_map.py $$2/$$rail.voltage.csv --def $$3 --level $$1 --run $$4 \
	            --out $(IR_MAPS)/ir_$$1_$$rail.png \
	            --lef $(ASAP7_LEF)/fakeram_256x128.lef --lef $(ASAP7_LEF)/fakeram_256x64.lef --threads $(CORES); \
	    done; \
	done

.PHONY: ir-maps

# Sign-off: the function checks in CI, the whole run outside it

signoff-function: $(DESIGN_FILE) $(RTL_FILES) $(BENCH_FILES)
	$(call need,signoff)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(LEVEL_BUILD)/signoff-function -j $(CORES)

# The sign-off command, then the project's own checks on the final layout: the SLVT share and
# cell kinds, the scan shift through every chain, the floorplan check, the four-state run of every
# bench run on the final netlist, for the final revision the
# macro placement against the base's, and the hand-off views with their checks. After both levels
# the two revisions' views are compared.
BASE_FINAL_DEF := build/pnr/results/asap7/rmsc/base/6_final.def

# The base is laid out first, because the final's frozen and macro checks compare with its routed
# block. The two levels' own runs then go side by side, each into its own log, so that the long
# four-state runs of both overlap.
signoff:
	$(MAKE) --no-print-directory synth eco LEVEL=rmsc
	$(MAKE) --no-print-directory synth eco LEVEL=rmsc_final
	$(MAKE) --no-print-directory synth eco-m1 LEVEL=rmsc_final_m1
	$(MAKE) --no-print-directory synth eco LEVEL=rmsc_lp
	status=0; \
	$(MAKE) --no-print-directory signoff-level LEVEL=rmsc > build/signoff-rmsc.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=rmsc_final > build/signoff-rmsc_final.log 2>&1 & final=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=rmsc_final_m1 M1_START_TARGET= > build/signoff-rmsc_final_m1.log 2>&1 & m1=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=rmsc_lp > build/signoff-rmsc_lp.log 2>&1 & lp=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	wait $$m1 || status=1; \
	wait $$lp || status=1; \
	for level in rmsc rmsc_final rmsc_final_m1 rmsc_lp; do echo "=== $$level (build/signoff-$$level.log)"; \
	    grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF |PASS:|FAIL:|^OWN CHECKS|^FOURSTATE|^fourstate:' build/signoff-$$level.log || true; done; \
	$(MAKE) --no-print-directory base-digests || status=1; \
	$(MAKE) --no-print-directory base-digests-bad || status=1; \
	$(MAKE) --no-print-directory final-digests || status=1; \
	$(MAKE) --no-print-directory final-digests-bad || status=1; \
	$(MAKE) --no-print-directory m1-digests || status=1; \
	$(MAKE) --no-print-directory m1-digests-bad || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	$(MAKE) --no-print-directory views-compare-bad || status=1; \
	$(MAKE) --no-print-directory views-compare VIEWS_COMPARE_BASE=build/final/views/rmsc_final \
	    VIEWS_COMPARE_OTHER=build/final_m1/views/rmsc_final_m1 || status=1; \
	$(MAKE) --no-print-directory views-compare VIEWS_COMPARE_BASE=build/final/views/rmsc_final \
	    VIEWS_COMPARE_OTHER=build/lp/views/rmsc_lp || status=1; \
	if [ $$status -eq 0 ]; then echo "ALL FOUR LEVELS PASS"; else echo "A LEVEL FAILED"; fi; \
	exit $$status

# The base held to its release 1.0 build: the routed DEF, netlist and scan chains by their bytes,
# the GDS by its shapes layer by layer, and the committed files that make them, against the
# digests in signoff/base_1.0.digests
BASE_DIGESTS_BUILD ?= build
BASE_DIGESTS_BAD ?= build/base-digests-bad
BASE_DIGESTS_RESULTS := pnr/results/asap7/rmsc/base

base-digests:
	$(PYTHON) checks/base_digests.py --build $(BASE_DIGESTS_BUILD) --jobs $(CORES)

# A level's bad copies: a cell one site (0.054 um) to the right in the routed DEF, and an M2 box
# added to the GDS. Each copy links the other files of the build, and the check must fail at the
# changed file and pass the others. Arguments: the target, the check's options, its verdict's
# first word, the build, the bad copies' folder, the results folder and the cell to move.
digests_bad_case = status=0; $(PYTHON) checks/base_digests.py $(2) --build $(4)/$(5) --jobs $(CORES) \
	    > $(4)/$(5).log 2>&1 || status=$$?; \
	grep -h -e '^FAIL' -e '^$(3) DIGESTS' $(4)/$(5).log || true; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  $(6):' $(4)/$(5).log && \
	    ! grep -q -E '^FAIL  ($(7)) ' $(4)/$(5).log; then \
	    echo "$(1): the check failed on the $(5) copy at $(6), as it must"; \
	else echo "$(1): the check did not catch the $(5) copy at $(6) alone (exit $$status)"; exit 1; fi

define digests_bad
rm -rf $(5)
for case in moved added; do \
    mkdir -p $(5)/$$case/$(6); \
    for file in 6_final.def 6_final.v scan_chains.tsv 6_final.gds; do \
        original=$(4)/$(6)/$$file; \
        test -f $$original || { echo "$(1): no $$original"; exit 1; }; \
        ln -s $$(realpath $$original) $(5)/$$case/$(6)/$$file; \
    done; \
done
rm $(5)/moved/$(6)/6_final.def $(5)/added/$(6)/6_final.gds
$(PYTHON) tests/cases/digests/alter_base.py move $(4)/$(6)/6_final.def $(5)/moved/$(6)/6_final.def --name $(7) --dx 54
$(PYTHON) tests/cases/digests/alter_base.py add-box $(4)/$(6)/6_final.gds $(5)/added/$(6)/6_final.gds \
    --layer 20/0 --box 150 50 150.2 50.018
$(call digests_bad_case,$(1),$(2),$(3),$(5),moved,6_final.def COMPONENTS,6_final\.v|scan_chains\.tsv|6_final\.gds)
$(call digests_bad_case,$(1),$(2),$(3),$(5),added,6_final.gds layer 20/0,6_final\.def|6_final\.v|scan_chains\.tsv)
@echo "$(1): the check failed on the moved cell and on the added box, as it must"
endef

# The base's bad copies move cell _59276_.
base-digests-bad:
	$(call digests_bad,base-digests-bad,,BASE,$(BASE_DIGESTS_BUILD),$(BASE_DIGESTS_BAD),$(BASE_DIGESTS_RESULTS),_59276_)

.PHONY: base-digests base-digests-bad

# The final held to its release 1.1 build in the same way, against signoff/final_1.1.digests
FINAL_DIGESTS_BUILD ?= build
FINAL_DIGESTS_BAD ?= build/final-digests-bad
FINAL_DIGESTS_RESULTS := pnr_final/results/asap7/rmsc/base

final-digests:
	$(PYTHON) checks/base_digests.py --level rmsc_final --build $(FINAL_DIGESTS_BUILD) --jobs $(CORES)

# The final's bad copies move spare cell spare_bank_0_0_nand2.
final-digests-bad:
	$(call digests_bad,final-digests-bad,--level rmsc_final,FINAL,$(FINAL_DIGESTS_BUILD),$(FINAL_DIGESTS_BAD),$(FINAL_DIGESTS_RESULTS),spare_bank_0_0_nand2)

.PHONY: final-digests final-digests-bad

# The metal-only level held to its release 1.2 build, against signoff/final_m1_1.2.digests
M1_DIGESTS_BUILD ?= build
M1_DIGESTS_BAD ?= build/m1-digests-bad
M1_DIGESTS_RESULTS := pnr_final_m1/results/asap7/rmsc/base

m1-digests:
	$(PYTHON) checks/base_digests.py --level rmsc_final_m1 --build $(M1_DIGESTS_BUILD) --jobs $(CORES)

# The metal-only level's bad copies move spare cell spare_bank_0_0_nand2, which the change leaves
# on its tie net.
m1-digests-bad:
	$(call digests_bad,m1-digests-bad,--level rmsc_final_m1,METAL-ONLY,$(M1_DIGESTS_BUILD),$(M1_DIGESTS_BAD),$(M1_DIGESTS_RESULTS),spare_bank_0_0_nand2)

.PHONY: m1-digests m1-digests-bad

signoff-level: synth $(LEVEL_LAYOUT)
	$(call need,signoff)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(LEVEL) -j $(CORES) || status=1; \
	$(PYTHON) scripts/cell_mix.py $(FINAL_NETLIST) $(CELL_MIX_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(LEVEL_BUILD)/scan-final || status=1; \
	python3 checks/floorplan_check.py --def $(PNR_RESULTS)/6_final.def --params flow/floorplan_params.tcl \
	    --settings $(PNR_CONFIG) || status=1; \
	if [ $(LEVEL) != rmsc ]; then \
	    $(PYTHON) checks/macro_check.py --base $(BASE_FINAL_DEF) --def $(PNR_RESULTS)/6_final.def || status=1; \
	fi; \
	if [ $(LEVEL) = rmsc_final ]; then \
	    $(MAKE) --no-print-directory spares || status=1; \
	    $(MAKE) --no-print-directory second-entry || status=1; \
	fi; \
	if [ $(LEVEL) = rmsc_lp ]; then \
	    $(MAKE) --no-print-directory spares || status=1; \
	    $(MAKE) --no-print-directory sram-clocks || status=1; \
	    $(MAKE) --no-print-directory sram-clocks-bad || status=1; \
	fi; \
	if [ $(LEVEL) = rmsc_final_m1 ]; then \
	    $(MAKE) --no-print-directory spares || status=1; \
	    $(MAKE) --no-print-directory spares-used || status=1; \
	    $(MAKE) --no-print-directory m1-functions || status=1; \
	    $(MAKE) --no-print-directory m1-functions-bad || status=1; \
	    $(MAKE) --no-print-directory eco-m1-bad || status=1; \
	fi; \
	$(MAKE) --no-print-directory fourstate NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory views-files || status=1; \
	$(MAKE) --no-print-directory views-check-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS ($(LEVEL))"; else echo "OWN CHECKS OR SIGN-OFF FAILED ($(LEVEL))"; fi; \
	exit $$status

# The nets of the metal-only change carry the 1.2 RTL's functions (flow/final_m1/check_targets.txt
# and check_nets.tsv), found by simulation of the changed netlist's logic; on the final's unchanged
# netlist the same check must fail.
M1_CHECK := scripts/net_functions.py --targets flow/final_m1/check_targets.txt --expect flow/final_m1/check_nets.tsv
M1_FINAL_NETLIST := build/pnr_final/results/asap7/rmsc/base/6_final.v

m1-functions: $(FINAL_NETLIST)
	@if [ "$(LEVEL)" != rmsc_final_m1 ]; then echo "$@: run it with LEVEL=rmsc_final_m1"; exit 1; fi
	mkdir -p $(LEVEL_BUILD)/functions
	$(PYTHON) $(M1_CHECK) $(FINAL_NETLIST) --output $(LEVEL_BUILD)/functions/matches.tsv

m1-functions-bad: $(M1_FINAL_NETLIST)
	mkdir -p build/final_m1/functions
	status=0; $(PYTHON) $(M1_CHECK) $(M1_FINAL_NETLIST) --output build/final_m1/functions/bad.tsv \
	    > build/final_m1/functions/bad.log 2>&1 || status=$$?; \
	grep -h '^NET FUNCTIONS' build/final_m1/functions/bad.log || true; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  flag_d' build/final_m1/functions/bad.log; then \
	    echo "m1-functions-bad: the check failed on the final's unchanged netlist, as it must"; \
	else echo "m1-functions-bad: the check did not fail on the final's netlist (exit $$status)"; exit 1; fi

# Spares that the change list uses and those left for the next metal-only change
spares-used: $(M1_CHANGES)
	mkdir -p build/final_m1
	$(PYTHON) scripts/spares_used.py build/pnr_final/results/asap7/rmsc/base/spare_cells.tsv $(M1_CHANGES) \
	    --out build/final_m1/spares_used.tsv

.PHONY: m1-functions m1-functions-bad spares-used

# In CI the base is placed only, and its macros are fixed from the floorplan on.
BASE_PLACED_DEF := build/pnr/results/asap7/rmsc/base/3_place.def

macro-check: place
	$(PYTHON) checks/macro_check.py --base $(BASE_PLACED_DEF) --def $(PLACED_DEF)

# The same check on a copy of the base with bank 5's macro one row (1.08 um) higher must fail.
macro-check-bad: $(BASE_PLACED_DEF)
	mkdir -p build/macro-check-bad
	$(PYTHON) tests/cases/macro/move_macro.py $< build/macro-check-bad/moved.def \
	    --name 'g_bank\[5\].u_bank.u_sram.u_macro' --dy 1080
	status=0; $(PYTHON) checks/macro_check.py --base $< --def build/macro-check-bad/moved.def \
	    > build/macro-check-bad/check.log 2>&1 || status=$$?; \
	cat build/macro-check-bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^macro_check: g_bank\[5\].*against the base's" build/macro-check-bad/check.log; then \
	    echo "macro-check-bad: the check failed on the moved macro, as it must"; \
	else echo "macro-check-bad: the check did not catch the moved macro (exit $$status)"; exit 1; fi

# The four levels' function checks side by side, each into its own log, so that CI takes about the
# time of the longest
FUNCTION_LEVELS := rmsc rmsc_final rmsc_final_m1 rmsc_lp
FUNCTION_LOGS := build/functions

signoff-functions:
	mkdir -p $(FUNCTION_LOGS)
	status=0; pids=(); \
	for level in $(FUNCTION_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-function LEVEL=$$level > $(FUNCTION_LOGS)/$$level.log 2>&1 & pids+=($$!); \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for level in $(FUNCTION_LEVELS); do \
	    echo "=== $$level ($(FUNCTION_LOGS)/$$level.log)"; \
	    grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF ' $(FUNCTION_LOGS)/$$level.log || tail -5 $(FUNCTION_LOGS)/$$level.log; \
	done; \
	exit $$status

.PHONY: signoff-functions

# CI: each step in order, stopping at the first that fails or runs over its time. A step
# written TARGET@LEVEL runs at that level, the others at the base's.

CI_STEPS := model-test cases signoff-functions synth place scan-shift scan-shift-bad equiv-placed early floorplan-check \
	synth@rmsc_final place@rmsc_final equiv-placed-gates@rmsc_final early@rmsc_final \
	floorplan-check@rmsc_final macro-check@rmsc_final macro-check-bad \
	synth@rmsc_lp place@rmsc_lp equiv-placed-gates@rmsc_lp early@rmsc_lp floorplan-check@rmsc_lp macro-check@rmsc_lp
CI_STEP_SECONDS ?= 1800

ci:
	@started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    target=$${step%@*}; level=rmsc; \
	    if [ "$$step" != "$$target" ]; then level=$${step#*@}; fi; \
	    begun=$$(date +%s); status=0; \
	    timeout $(CI_STEP_SECONDS) $(MAKE) --no-print-directory $$target LEVEL=$$level || status=$$?; \
	    took=$$(( $$(date +%s) - begun )); \
	    if [ $$status -eq 124 ]; then echo "CI FAIL: $$step ran over $(CI_STEP_SECONDS) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then echo "CI FAIL: $$step failed (exit $$status) after $$took s"; exit 1; fi; \
	    echo "=== $$step passed in $$took s"; \
	done; \
	echo "CI PASS: $(words $(CI_STEPS)) steps ($(CI_STEPS)) in $$(( $$(date +%s) - started )) s"

.PHONY: all model-test cases sim equiv-placed equiv-placed-gates early floorplan-check signoff-function signoff signoff-level ci picture \
	final-src final-m1-src macro-check macro-check-bad units-picture figures spares
