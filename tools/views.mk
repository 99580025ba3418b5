# Hand-off views for chip integration, from the routed block of the place-and-route flow (laypnr)

include flow/views.mk

# Files of a level
# Each file name starts with the level (rmsc_ss.lib, rmsc_final_ss.lib). The Liberty cell, the LEF
# macro, the netlist's module and the GDS cell are rmsc in both, since the top instantiates rmsc
# whichever revision it takes.
VIEWS_DIR ?= $(LEVEL_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_NAME := $(LEVEL)
VIEWS_STEM := $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_THREADS ?= 3
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_SDCS := $(VIEWS_MODES:%=$(VIEWS_STEM)_%.sdc)
VIEWS_MODELS := $(VIEWS_CORNERS:%=$(VIEWS_STEM)_%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_STEM)_%.spef)
VIEWS_FILES := $(VIEWS_STEM).gds $(VIEWS_STEM).v $(VIEWS_STEM).lef $(VIEWS_SDCS) $(VIEWS_MODELS) $(VIEWS_SPEFS)
VIEWS_MODEL_CHECKS := $(VIEWS_CORNERS:%=$(VIEWS_WORK)/model_check_%.log)
VIEWS_CHECKS := $(addprefix $(VIEWS_WORK)/,abstract_check.log route_check.log liberty_check.log) $(VIEWS_MODEL_CHECKS)

# The router writes the abstract, the models and the resolved constraints on its own database,
# and the open tools check what it wrote.
VIEWS_ROUTER = $(PNR_ROUTER) -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -exit
views_fail = { tail -30 $(1); exit 1; }
views_libs = $$($(PNR_FLOW) $(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')
views_liberty_check = VIEWS_SS_LIB=$(1) VIEWS_TT_LIB=$(2) VIEWS_FF_LIB=$(3) VIEWS_DIR=$(4) sta -no_init -exit checks/views_liberty.tcl

.PHONY: views views-files views-check-bad views-compare views-compare-bad

views: $(LEVEL_LAYOUT)
	$(MAKE) --no-print-directory views-files

views-files: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@ls -l $(VIEWS_FILES) | awk '{printf "%12d  %s\n", $$5, $$9}'
	@for spef in $(VIEWS_SPEFS); do cmp -s $$spef $(PNR_RESULTS)/6_final.spef || { echo "views: $$spef is not the extraction"; exit 1; }; done
	@echo "views: $(notdir $(VIEWS_SPEFS)) are one extraction, the flow's own"
	@grep -h 'CHECK PASSED' $(VIEWS_CHECKS)

# Copies of the final layout, netlist and parasitics
# The platform's extraction rules hold one model and no corner factors. The router's extractor
# takes no corner (its -corner and -corner_cnt do nothing) and OpenROAD's only chooses among the
# models of the rules, so every corner's SPEF is the flow's one extraction of the routed block.
$(VIEWS_STEM).gds: $(PNR_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_STEM).v: $(PNR_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SPEFS): $(PNR_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# Constraints of each mode for the top
# The mode's SDC as the routed block resolves it, less set_driving_cell: those lines name the slow
# library, and a driver on the clock ports would enter every arc of the timing models.
$(VIEWS_SDCS): $(VIEWS_STEM)_%.sdc: constraints/%.sdc flow/timing_model.tcl $(PNR_RESULTS)/6_final.odb \
	    $(PNR_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_WORK)
	VIEWS_SLOW_LIBS="$(call views_libs,SLOW_LIB_FILES)" VIEWS_FAST_LIBS="$(call views_libs,FAST_LIB_FILES)" \
	VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_SPEF=$(PNR_RESULTS)/6_final.spef VIEWS_MODE_SDC=$(abspath $<) \
	VIEWS_MODE_OUT=$(abspath $(VIEWS_WORK))/$(VIEWS_NAME)_$*_resolved.sdc \
	$(VIEWS_ROUTER) flow/timing_model.tcl > $(VIEWS_WORK)/$(VIEWS_NAME)_$*_sdc.log 2>&1 || \
	    $(call views_fail,$(VIEWS_WORK)/$(VIEWS_NAME)_$*_sdc.log)
	{ echo "# rmsc, mode $*, for integration: constraints/$*.sdc resolved on the routed $(VIEWS_NAME), without its port drivers"; \
	  grep -v '^set_driving_cell' $(VIEWS_WORK)/$(VIEWS_NAME)_$*_resolved.sdc; } > $@
	@grep -q '^create_clock -name clk ' $@ || { echo "views: no clk in $@"; rm -f $@; exit 1; }
	@refs=$$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' $@ | sort -u | wc -l); \
	echo "views: $(notdir $@) has $$(grep -c -- '-reference_pin' $@) port delays from $$refs reference registers"

# Timing models, one corner a session, from the functional constraints
$(VIEWS_MODELS): $(VIEWS_STEM)_%.lib: flow/timing_model.tcl flow/views.mk $(VIEWS_STEM)_func.sdc \
	    $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_WORK)
	libs="$(call views_libs,$(VIEWS_LIB_VARIABLES_$*))"; \
	test -n "$$libs" || { echo "views: the flow names no libraries for $*"; exit 1; }; \
	VIEWS_LIBS="$$libs" VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_SDC=$(abspath $(VIEWS_STEM)_func.sdc) \
	VIEWS_SPEF=$(PNR_RESULTS)/6_final.spef VIEWS_NAME=$(VIEWS_NAME)_$* VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_BLOCK_REPORT=$(abspath $(VIEWS_WORK))/$(VIEWS_NAME)_$*_block.rpt \
	$(VIEWS_ROUTER) flow/timing_model.tcl > $(VIEWS_WORK)/$(VIEWS_NAME)_$*.log 2>&1 || \
	    $(call views_fail,$(VIEWS_WORK)/$(VIEWS_NAME)_$*.log)
	@test -s $@ || { echo "views: no $@"; exit 1; }

# Abstract: the router's LEF over the bounding box, cut to the L, then read back by the open tool
$(VIEWS_WORK)/$(VIEWS_NAME)_box.lef: flow/abstract.tcl $(PNR_RESULTS)/6_final.odb
	mkdir -p $(@D)
	VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_BOX_LEF=$(abspath $@) \
	$(VIEWS_ROUTER) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || $(call views_fail,$(VIEWS_WORK)/abstract.log)

# The layout's own metal inside an access strip stays under an obstruction.
views_outline = $(PYTHON) flow/abstract_outline.py --def $(PNR_RESULTS)/6_final.def --lef $(VIEWS_WORK)/$(VIEWS_NAME)_box.lef

$(VIEWS_STEM).lef: $(VIEWS_WORK)/$(VIEWS_NAME)_box.lef flow/abstract_outline.py flow/views.mk $(PNR_RESULTS)/6_final.def \
	    $(PNR_RESULTS)/6_final.gds
	$(views_outline) --out $@ --top-layer $(VIEWS_TOP_LAYER) --reach $(VIEWS_STRIP_REACH) \
	    --clearance $(VIEWS_STRIP_CLEARANCE) --gds $(PNR_RESULTS)/6_final.gds \
	    --layer-properties $(VIEWS_PLATFORM)/KLayout/asap7.lyp > $(VIEWS_WORK)/outline.log || \
	    $(call views_fail,$(VIEWS_WORK)/outline.log)
	@head -1 $(VIEWS_WORK)/outline.log
	@grep -h 'layout metal kept' $(VIEWS_WORK)/outline.log || true

# Checks of the abstract: pins and outline against the DEF and the GDS, and a top routed to every pin
views_readback = VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(1) VIEWS_READBACK=$(2) \
	$(VIEWS_OPENROAD) flow/abstract_readback.tcl
views_abstract_check = $(PYTHON) checks/views_check.py --def $(PNR_RESULTS)/6_final.def --lef $(1) --readback $(2) \
	--gds $(PNR_RESULTS)/6_final.gds --layer-properties $(VIEWS_PLATFORM)/KLayout/asap7.lyp
views_route_check = VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEF=$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	VIEWS_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl VIEWS_LEF=$(1) VIEWS_ROUTE_DIR=$(2) \
	VIEWS_ROUTE_DRC=$(2)/drc.rpt $(VIEWS_OPENROAD) checks/views_route.tcl

$(VIEWS_WORK)/abstract_check.log: $(VIEWS_STEM).lef flow/abstract_readback.tcl checks/views_check.py $(PNR_RESULTS)/6_final.gds
	$(call need,openroad)
	$(call views_readback,$<,$(VIEWS_WORK)/$(VIEWS_NAME).readback) > $(VIEWS_WORK)/readback.log 2>&1 || \
	    $(call views_fail,$(VIEWS_WORK)/readback.log)
	$(call views_abstract_check,$<,$(VIEWS_WORK)/$(VIEWS_NAME).readback) > $@.new || $(call views_fail,$@.new)
	mv $@.new $@

$(VIEWS_WORK)/route_check.log: $(VIEWS_STEM).lef checks/views_route.tcl
	$(call need,openroad)
	rm -rf $(VIEWS_WORK)/route && mkdir -p $(VIEWS_WORK)/route
	$(call views_route_check,$<,$(VIEWS_WORK)/route) > $@.new 2>&1 || $(call views_fail,$@.new)
	mv $@.new $@

# The three models read in the open timer, one corner each
$(VIEWS_WORK)/liberty_check.log: $(VIEWS_MODELS) checks/views_liberty.tcl
	$(call need,sta)
	$(call views_liberty_check,$(VIEWS_STEM)_ss.lib,$(VIEWS_STEM)_tt.lib,$(VIEWS_STEM)_ff.lib,$(VIEWS_WORK)) > $@.new 2>&1 || \
	    $(call views_fail,$@.new)
	mv $@.new $@

# Each model against the flat timing of the routed block in the open timer, from the views themselves
views_model_check = VIEWS_LIBS="$(2)" VIEWS_MODEL=$(1) VIEWS_NETLIST=$(VIEWS_STEM).v VIEWS_SPEF=$(3) \
	VIEWS_SDC=$(VIEWS_STEM)_func.sdc VIEWS_WORK=$(4) VIEWS_CORNER=$(5) VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) \
	VIEWS_MODEL_REPORT=$(4)/model_$(5).rpt sta -no_init -exit checks/views_model.tcl

$(VIEWS_MODEL_CHECKS): $(VIEWS_WORK)/model_check_%.log: $(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef $(VIEWS_STEM).v \
	    $(VIEWS_STEM)_func.sdc checks/views_model.tcl flow/views.mk
	$(call need,sta)
	$(call views_model_check,$<,$(call views_libs,$(VIEWS_LIB_VARIABLES_$*)),$(VIEWS_STEM)_$*.spef,$(VIEWS_WORK),$*) \
	    > $@.new 2>&1 || $(call views_fail,$@.new)
	mv $@.new $@

# The checks on bad views: the router's own abstract over the bounding box, which blocks the notch,
# the L without access strips, the L obstructed on M9 too (route check only), the L with strips that
# leave the layout's own metal open (abstract check only, where the layout has such metal), the slow
# model given as the fast one and as the typical one, a fast model written with both corners loaded,
# and the fast model held to the block at the slow corner. Each must fail.
views-check-bad: $(VIEWS_WORK)/$(VIEWS_NAME)_box.lef $(VIEWS_STEM).lef $(VIEWS_MODELS) $(VIEWS_SPEFS) $(VIEWS_STEM).v \
	    checks/views_mixed_model.tcl checks/views_model.tcl
	mkdir -p $(VIEWS_WORK)/bad
	$(views_outline) --out $(VIEWS_WORK)/bad/rmsc_nostrip.lef --top-layer $(VIEWS_TOP_LAYER) --reach 0 --clearance 0 \
	    > /dev/null
	$(views_outline) --out $(VIEWS_WORK)/bad/rmsc_m9.lef --top-layer M9 --reach $(VIEWS_STRIP_REACH) \
	    --clearance $(VIEWS_STRIP_CLEARANCE) --gds $(PNR_RESULTS)/6_final.gds \
	    --layer-properties $(VIEWS_PLATFORM)/KLayout/asap7.lyp > /dev/null
	if grep -q 'layout metal kept' $(VIEWS_WORK)/outline.log; then \
	    $(views_outline) --out $(VIEWS_WORK)/bad/rmsc_open.lef --top-layer $(VIEWS_TOP_LAYER) --reach $(VIEWS_STRIP_REACH) \
	        --clearance $(VIEWS_STRIP_CLEARANCE) > /dev/null; \
	    $(call views_readback,$(VIEWS_WORK)/bad/rmsc_open.lef,$(VIEWS_WORK)/bad/rmsc_open.readback) \
	        > $(VIEWS_WORK)/bad/rmsc_open.readback.log 2>&1 || { echo "views-check-bad: rmsc_open.lef cannot be read back"; exit 1; }; \
	    if $(call views_abstract_check,$(VIEWS_WORK)/bad/rmsc_open.lef,$(VIEWS_WORK)/bad/rmsc_open.readback) \
	        > $(VIEWS_WORK)/bad/rmsc_open.check.log; then echo "views-check-bad: the abstract check passed rmsc_open.lef"; exit 1; fi; \
	    tail -1 $(VIEWS_WORK)/bad/rmsc_open.check.log; \
	else \
	    echo "views-check-bad: no layout metal in any access strip, so rmsc_open.lef is not made"; \
	fi
	for lef in rmsc_box rmsc_nostrip; do \
	    file=$(VIEWS_WORK)/bad/$$lef.lef; test $$lef != rmsc_box || file=$(VIEWS_WORK)/$(VIEWS_NAME)_box.lef; \
	    $(call views_readback,$$file,$(VIEWS_WORK)/bad/$$lef.readback) > $(VIEWS_WORK)/bad/$$lef.readback.log 2>&1 || \
	        { echo "views-check-bad: $$lef.lef cannot be read back"; exit 1; }; \
	    if $(call views_abstract_check,$$file,$(VIEWS_WORK)/bad/$$lef.readback) > $(VIEWS_WORK)/bad/$$lef.check.log; then \
	        echo "views-check-bad: the abstract check passed $$lef.lef"; exit 1; fi; \
	    tail -1 $(VIEWS_WORK)/bad/$$lef.check.log; \
	    mkdir -p $(VIEWS_WORK)/bad/$$lef.route; \
	    if $(call views_route_check,$$file,$(VIEWS_WORK)/bad/$$lef.route) > $(VIEWS_WORK)/bad/$$lef.route.log 2>&1; then \
	        echo "views-check-bad: the route check passed $$lef.lef"; exit 1; fi; \
	    grep -h 'ROUTE CHECK FAILED' $(VIEWS_WORK)/bad/$$lef.route.log; \
	done
	mkdir -p $(VIEWS_WORK)/bad/rmsc_m9.route
	if $(call views_route_check,$(VIEWS_WORK)/bad/rmsc_m9.lef,$(VIEWS_WORK)/bad/rmsc_m9.route) \
	    > $(VIEWS_WORK)/bad/rmsc_m9.route.log 2>&1; then \
	    echo "views-check-bad: the route check passed rmsc_m9.lef"; exit 1; fi
	grep -h 'ROUTE CHECK FAILED' $(VIEWS_WORK)/bad/rmsc_m9.route.log
	VIEWS_SLOW_LIBS="$(call views_libs,SLOW_LIB_FILES)" VIEWS_FAST_LIBS="$(call views_libs,FAST_LIB_FILES)" \
	VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_STEM)_func.sdc VIEWS_SPEF=$(PNR_RESULTS)/6_final.spef \
	VIEWS_NAME=$(VIEWS_NAME) VIEWS_MIXED_LIB=$(VIEWS_WORK)/bad/rmsc_ff_mixed.lib \
	    $(VIEWS_ROUTER) checks/views_mixed_model.tcl > $(VIEWS_WORK)/bad/rmsc_ff_mixed.log 2>&1 || \
	    $(call views_fail,$(VIEWS_WORK)/bad/rmsc_ff_mixed.log)
	for models in "$(VIEWS_STEM)_tt.lib $(VIEWS_STEM)_ss.lib" "$(VIEWS_STEM)_tt.lib $(VIEWS_WORK)/bad/rmsc_ff_mixed.lib" \
	    "$(VIEWS_STEM)_ss.lib $(VIEWS_STEM)_ff.lib"; do \
	    set -- $$models; \
	    if $(call views_liberty_check,$(VIEWS_STEM)_ss.lib,$$1,$$2,$(VIEWS_WORK)/bad) > $(VIEWS_WORK)/bad/liberty.log 2>&1; then \
	        echo "views-check-bad: the Liberty check passed $$1 as the typical model and $$2 as the fast one"; exit 1; fi; \
	    grep -h 'LIBERTY CHECK FAILED' $(VIEWS_WORK)/bad/liberty.log; \
	done
	if $(call views_model_check,$(VIEWS_STEM)_ff.lib,$(call views_libs,$(VIEWS_LIB_VARIABLES_ss)),$(VIEWS_STEM)_ss.spef,$(VIEWS_WORK)/bad,ss) \
	    > $(VIEWS_WORK)/bad/model_check.log 2>&1; then \
	    echo "views-check-bad: the model check passed the fast model against the block at SS"; exit 1; fi
	grep -h 'MODEL CHECK FAILED' $(VIEWS_WORK)/bad/model_check.log
	@echo "views-check-bad: every check failed on its bad views, as it must"

# Comparison of the two revisions
# Their abstracts must agree in outline, pins and obstructions but for the access strips, and their
# models in pins and arcs. Timing differences are reported, not held.
VIEWS_COMPARE_BASE ?= build/views/rmsc
VIEWS_COMPARE_OTHER ?= build/final/views/rmsc_final
views_compare = $(PYTHON) checks/views_compare.py compare --base $(1) --other $(2) --corners "$(VIEWS_CORNERS)" \
	--strip-reach $(VIEWS_STRIP_REACH) --report $(3)

views-compare:
	@for stem in $(VIEWS_COMPARE_BASE) $(VIEWS_COMPARE_OTHER); do test -e $$stem.lef || \
	    { echo "views-compare: no views at $$stem, made by make views for its level"; exit 1; }; done
	mkdir -p $(dir $(VIEWS_COMPARE_OTHER))work
	$(call views_compare,$(VIEWS_COMPARE_BASE),$(VIEWS_COMPARE_OTHER),$(dir $(VIEWS_COMPARE_OTHER))work/compare.rpt)

# The comparison of the base with bad copies of itself: the router's own abstract, which covers
# the notch, s_axis_tdata[5] one M4 track (0.048 um) higher, and the hold arc of s_axis_tdata[0]
# taken out of the slow model, must each fail. A copy whose typical setup arc of m_axis_tready is
# 10 ps larger must pass and report those 10 ps.
VIEWS_COMPARE_BAD := $(dir $(VIEWS_COMPARE_BASE))work/compare-bad
views_bad_copy = rm -rf $(VIEWS_COMPARE_BAD)/$(1) && mkdir -p $(VIEWS_COMPARE_BAD)/$(1) && \
	for file in $(VIEWS_COMPARE_BASE).lef $(VIEWS_CORNERS:%=$(VIEWS_COMPARE_BASE)_%.lib); do \
	    test $$file = $(2) || ln -s $$(realpath $$file) $(VIEWS_COMPARE_BAD)/$(1)/$$(basename $$file); done

views-compare-bad:
	@test -e $(VIEWS_COMPARE_BASE).lef || { echo "views-compare-bad: no views at $(VIEWS_COMPARE_BASE)"; exit 1; }
	$(call views_bad_copy,outline,$(VIEWS_COMPARE_BASE).lef)
	cp $(dir $(VIEWS_COMPARE_BASE))work/$(notdir $(VIEWS_COMPARE_BASE))_box.lef $(VIEWS_COMPARE_BAD)/outline/$(notdir $(VIEWS_COMPARE_BASE)).lef
	$(call views_bad_copy,pin,$(VIEWS_COMPARE_BASE).lef)
	$(PYTHON) checks/views_compare.py alter $(VIEWS_COMPARE_BASE).lef $(VIEWS_COMPARE_BAD)/pin/$(notdir $(VIEWS_COMPARE_BASE)).lef \
	    --move-pin 's_axis_tdata[5]' 0 0.048
	$(call views_bad_copy,arc,$(VIEWS_COMPARE_BASE)_ss.lib)
	$(PYTHON) checks/views_compare.py alter $(VIEWS_COMPARE_BASE)_ss.lib $(VIEWS_COMPARE_BAD)/arc/$(notdir $(VIEWS_COMPARE_BASE))_ss.lib \
	    --drop-arc 's_axis_tdata[0]' clk hold_rising
	$(call views_bad_copy,shift,$(VIEWS_COMPARE_BASE)_tt.lib)
	$(PYTHON) checks/views_compare.py alter $(VIEWS_COMPARE_BASE)_tt.lib $(VIEWS_COMPARE_BAD)/shift/$(notdir $(VIEWS_COMPARE_BASE))_tt.lib \
	    --shift-arc m_axis_tready clk setup_rising 10
	for case in outline pin arc; do \
	    if $(call views_compare,$(VIEWS_COMPARE_BASE),$(VIEWS_COMPARE_BAD)/$$case/$(notdir $(VIEWS_COMPARE_BASE)),$(VIEWS_COMPARE_BAD)/$$case.rpt) \
	        > $(VIEWS_COMPARE_BAD)/$$case.log 2>&1; then \
	        echo "views-compare-bad: the comparison passed the copy with the $$case fault"; exit 1; fi; \
	    grep -h -e '^  ' -e 'VIEWS COMPARE FAILED' $(VIEWS_COMPARE_BAD)/$$case.log; \
	done
	$(call views_compare,$(VIEWS_COMPARE_BASE),$(VIEWS_COMPARE_BAD)/shift/$(notdir $(VIEWS_COMPARE_BASE)),$(VIEWS_COMPARE_BAD)/shift.rpt) \
	    > $(VIEWS_COMPARE_BAD)/shift.log 2>&1 || $(call views_fail,$(VIEWS_COMPARE_BAD)/shift.log)
	grep -q 'liberty tt:   largest setup .* +10.00 ps (clk to m_axis_tready' $(VIEWS_COMPARE_BAD)/shift.log || \
	    { echo "views-compare-bad: the 10 ps on m_axis_tready were not reported"; cat $(VIEWS_COMPARE_BAD)/shift.log; exit 1; }
	grep -h -e 'liberty tt:   largest setup' -e 'VIEWS COMPARE PASSED' $(VIEWS_COMPARE_BAD)/shift.log
	@echo "views-compare-bad: the comparison failed on the abstract over the notch, the moved pin and the missing arc, and reported the 10 ps, as it must"
