# Metal-only stage of release 1.2 (LEVEL=rmsc_final_m1), run by laypnr through the flow's run target
# Its start is the final's routed block, made by the final's own targets. The stage and the GDS
# are redone when the content of their inputs changes (scripts/stage_inputs.py), never by dates.

M1_START := build/pnr_final/results/asap7/rmsc/base
M1_RESULTS = $(PNR_RESULTS)
M1_REPORTS = $(PNR_REPORTS)
M1_LOGS = $(PNR_LOGS)
M1_CHANGES ?= flow/final_m1/changes.tsv
M1_START_TARGET ?= eco
M1_STAGE_INPUTS = $(M1_RESULTS)/7_start.odb $(M1_RESULTS)/7_start.sdc $(M1_CHANGES) \
	flow/final_m1/eco_stage.tcl flow/final_m1/config.mk flow/final/config.mk flow/config.mk \
	flow/checks.tcl flow/timing.tcl flow/floorplan_params.tcl tools/metal_eco.mk
M1_GDS_INPUTS = $(M1_RESULTS)/6_final.def tools/metal_eco.mk

.PHONY: eco-m1

eco-m1:
	@if [ "$(LEVEL)" != rmsc_final_m1 ]; then echo "$@: run it with LEVEL=rmsc_final_m1"; exit 1; fi
	$(if $(M1_START_TARGET),$(MAKE) --no-print-directory $(M1_START_TARGET) LEVEL=rmsc_final)
	mkdir -p $(M1_RESULTS) $(M1_REPORTS) $(M1_LOGS)
	$(call pnr_update,$(M1_START)/6_final.odb,$(M1_RESULTS)/7_start.odb)
	$(call pnr_update,$(M1_START)/6_final.sdc,$(M1_RESULTS)/7_start.sdc)
	$(call pnr_update,$(M1_START)/scan_chains.tsv,$(M1_RESULTS)/scan_chains.tsv)
	if ! $(PYTHON) scripts/stage_inputs.py check $(M1_RESULTS)/7_m1.inputs $(M1_STAGE_INPUTS); then \
	    rm -f $(M1_RESULTS)/7_m1.inputs $(M1_RESULTS)/7_m1_gds.inputs; \
	    $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/final_m1/eco_stage.tcl) RUN_LOG_NAME_STEM=7_m1 ECO_CHANGES=$(abspath $(M1_CHANGES)) \
	        ECO_UNLISTED_MOVE='$(ECO_UNLISTED_MOVE)' && \
	    $(PYTHON) scripts/stage_inputs.py write $(M1_RESULTS)/7_m1.inputs $(M1_STAGE_INPUTS); \
	fi
	if ! $(PYTHON) scripts/stage_inputs.py check $(M1_RESULTS)/7_m1_gds.inputs $(M1_GDS_INPUTS); then \
	    rm -f $(M1_RESULTS)/6_final.gds $(M1_RESULTS)/6_1_merged.gds; \
	    $(PNR_FLOW) do-gds && \
	    QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) PICTURE_STAGE=6_final \
	        RUN_LOG_NAME_STEM=7_m1_picture OPENROAD_EXE=$$(command -v openroad) && \
	    $(PYTHON) scripts/stage_inputs.py write $(M1_RESULTS)/7_m1_gds.inputs $(M1_GDS_INPUTS); \
	fi

# The stage must stop on a row that names a missing instance, pin or net, and on a pin moved
# without a row. Each bad case runs in a folder of its own from the same start.
M1_BAD := build/eco-m1-bad
M1_BAD_CASES := missing_instance missing_pin missing_net unlisted_move

eco-m1-bad:
	@if [ "$(LEVEL)" != rmsc_final_m1 ]; then echo "$@: run it with LEVEL=rmsc_final_m1"; exit 1; fi
	rm -rf $(M1_BAD) build/m1_bad_*
	mkdir -p $(M1_BAD)
	$(PYTHON) tests/cases/metal_eco/bad_lists.py $(M1_CHANGES) $(M1_BAD)
	for case in $(M1_BAD_CASES); do \
	    status=0; \
	    $(MAKE) --no-print-directory eco-m1 LEVEL=rmsc_final_m1 PNR_RUN=m1_bad_$$case M1_START_TARGET= \
	        M1_CHANGES=$(M1_BAD)/$$case.tsv ECO_UNLISTED_MOVE="$$(cat $(M1_BAD)/$$case.move)" \
	        > $(M1_BAD)/$$case.log 2>&1 || status=$$?; \
	    expected=$$(cat $(M1_BAD)/$$case.expect); \
	    if [ $$status -ne 0 ] && grep -q -F -- "$$expected" $(M1_BAD)/$$case.log; then \
	        echo "eco-m1-bad: $$case stopped the stage, as it must: $$expected"; \
	    else echo "eco-m1-bad: $$case did not stop the stage with '$$expected' (exit $$status)"; exit 1; fi; \
	done
	rm -rf build/m1_bad_*

.PHONY: eco-m1-bad
