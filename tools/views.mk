# Hand-off views for chip integration, from the routed block of the place-and-route flow (laypnr)

include flow/views.mk

VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 3
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,rmsc.gds rmsc.v rmsc.spef rmsc.sdc rmsc.lef rmsc_ss.lib rmsc_ff.lib)
VIEWS_CHECKS := $(addprefix $(VIEWS_WORK)/,abstract_check.log route_check.log liberty_check.log)

# The router runs the scripts on its own database, and the open tools check what it wrote.
VIEWS_ROUTER = $(PNR_ROUTER) -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -exit
views_fail = { tail -30 $(1); exit 1; }
views_libs = $$($(PNR_FLOW) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
views_liberty_check = VIEWS_SS_LIB=$(1) VIEWS_FF_LIB=$(2) VIEWS_DIR=$(3) sta -no_init -exit checks/views_liberty.tcl

.PHONY: views views-files views-check-bad

views: eco
	$(MAKE) --no-print-directory views-files

views-files: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@ls -l $(VIEWS_FILES) | awk '{printf "%12d  %s\n", $$5, $$9}'
	@grep -h 'CHECK PASSED' $(VIEWS_CHECKS)

# Copies of the final layout, netlist and parasitics
# The platform has one set of extraction rules, so the flow's own SPEF serves both corners.
$(VIEWS_DIR)/rmsc.gds: $(PNR_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rmsc.v: $(PNR_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rmsc.spef: $(PNR_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# Functional constraints for the top
# The routed block's SDC without set_driving_cell: those lines name the slow library, and a driver
# on the clock ports would enter every arc of the timing models.
$(VIEWS_DIR)/rmsc.sdc: $(PNR_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	{ echo "# rmsc functional constraints for integration: the routed block's SDC without its port drivers"; \
	  grep -v '^set_driving_cell' $<; } > $@
	@grep -q '^create_clock -name clk ' $@ || { echo "views: no clk in $@"; rm -f $@; exit 1; }

# Timing models, one corner a session
$(VIEWS_DIR)/rmsc_%.lib: flow/timing_model.tcl $(VIEWS_DIR)/rmsc.sdc $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_WORK)
	libs="$(call views_libs,$(if $(filter ss,$*),SLOW,FAST))"; \
	test -n "$$libs" || { echo "views: the flow names no libraries for $*"; exit 1; }; \
	VIEWS_LIBS="$$libs" VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_SDC=$(abspath $(VIEWS_DIR)/rmsc.sdc) \
	VIEWS_SPEF=$(PNR_RESULTS)/6_final.spef VIEWS_NAME=rmsc_$* VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_BLOCK_REPORT=$(abspath $(VIEWS_WORK))/rmsc_$*_block.rpt \
	$(VIEWS_ROUTER) flow/timing_model.tcl > $(VIEWS_WORK)/rmsc_$*.log 2>&1 || $(call views_fail,$(VIEWS_WORK)/rmsc_$*.log)
	@test -s $@ || { echo "views: no $@"; exit 1; }

# Abstract: the router's LEF over the bounding box, cut to the L, then read back by the open tool
$(VIEWS_WORK)/rmsc_box.lef: flow/abstract.tcl $(PNR_RESULTS)/6_final.odb
	mkdir -p $(@D)
	VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_BOX_LEF=$(abspath $@) \
	$(VIEWS_ROUTER) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || $(call views_fail,$(VIEWS_WORK)/abstract.log)

# The layout's own metal inside an access strip stays under an obstruction.
views_outline = $(PYTHON) flow/abstract_outline.py --def $(PNR_RESULTS)/6_final.def --lef $(VIEWS_WORK)/rmsc_box.lef

$(VIEWS_DIR)/rmsc.lef: $(VIEWS_WORK)/rmsc_box.lef flow/abstract_outline.py flow/views.mk $(PNR_RESULTS)/6_final.def \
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

$(VIEWS_WORK)/abstract_check.log: $(VIEWS_DIR)/rmsc.lef flow/abstract_readback.tcl checks/views_check.py $(PNR_RESULTS)/6_final.gds
	$(call need,openroad)
	$(call views_readback,$<,$(VIEWS_WORK)/rmsc.readback) > $(VIEWS_WORK)/readback.log 2>&1 || \
	    $(call views_fail,$(VIEWS_WORK)/readback.log)
	$(call views_abstract_check,$<,$(VIEWS_WORK)/rmsc.readback) > $@.new || $(call views_fail,$@.new)
	mv $@.new $@

$(VIEWS_WORK)/route_check.log: $(VIEWS_DIR)/rmsc.lef checks/views_route.tcl
	$(call need,openroad)
	rm -rf $(VIEWS_WORK)/route && mkdir -p $(VIEWS_WORK)/route
	$(call views_route_check,$<,$(VIEWS_WORK)/route) > $@.new 2>&1 || $(call views_fail,$@.new)
	mv $@.new $@

# Both models read in the open timer, one corner each
$(VIEWS_WORK)/liberty_check.log: $(VIEWS_DIR)/rmsc_ss.lib $(VIEWS_DIR)/rmsc_ff.lib checks/views_liberty.tcl
	$(call need,sta)
	$(call views_liberty_check,$(VIEWS_DIR)/rmsc_ss.lib,$(VIEWS_DIR)/rmsc_ff.lib,$(VIEWS_WORK)) > $@.new 2>&1 || \
	    $(call views_fail,$@.new)
	mv $@.new $@

# The checks on bad views: the router's own abstract over the bounding box, which blocks the notch,
# the L without access strips, the L obstructed on M9 too (route check only), the L with strips that
# leave the layout's own metal open (abstract check only, where the layout has such metal), the slow
# model given as the fast one, and a fast model written with both corners loaded. Each must fail.
views-check-bad: $(VIEWS_WORK)/rmsc_box.lef $(VIEWS_DIR)/rmsc.lef $(VIEWS_DIR)/rmsc_ss.lib checks/views_mixed_model.tcl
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
	    file=$(VIEWS_WORK)/$$lef.lef; test $$lef = rmsc_box || file=$(VIEWS_WORK)/bad/$$lef.lef; \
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
	VIEWS_SLOW_LIBS="$(call views_libs,SLOW)" VIEWS_FAST_LIBS="$(call views_libs,FAST)" \
	VIEWS_ODB=$(PNR_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_DIR)/rmsc.sdc VIEWS_SPEF=$(PNR_RESULTS)/6_final.spef \
	VIEWS_MIXED_LIB=$(VIEWS_WORK)/bad/rmsc_ff_mixed.lib \
	    $(VIEWS_ROUTER) checks/views_mixed_model.tcl > $(VIEWS_WORK)/bad/rmsc_ff_mixed.log 2>&1 || \
	    $(call views_fail,$(VIEWS_WORK)/bad/rmsc_ff_mixed.log)
	for model in $(VIEWS_DIR)/rmsc_ss.lib $(VIEWS_WORK)/bad/rmsc_ff_mixed.lib; do \
	    if $(call views_liberty_check,$(VIEWS_DIR)/rmsc_ss.lib,$$model,$(VIEWS_WORK)/bad) > $(VIEWS_WORK)/bad/liberty.log 2>&1; then \
	        echo "views-check-bad: the Liberty check passed $$model as the fast model"; exit 1; fi; \
	    grep -h 'LIBERTY CHECK FAILED' $(VIEWS_WORK)/bad/liberty.log; \
	done
	@echo "views-check-bad: every check failed on its bad views, as it must"
