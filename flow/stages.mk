# Each stage of the flow also depends on its own hooks, so that a change restarts the flow there

FLOW_SETTINGS ?= $(DESIGN_DIR)
SHARED = $(FLOW_SETTINGS)/checks.tcl $(FLOW_SETTINGS)/floorplan_params.tcl

$(RESULTS_DIR)/1_synth.odb: $(FLOW_SETTINGS)/constraints_check.tcl $(SHARED)
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_SETTINGS)/config.mk $(FLOW_SETTINGS)/floorplan_params.mk \
    $(FLOW_SETTINGS)/pins.tcl $(FLOW_SETTINGS)/scan_swap.tcl $(SHARED)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOW_SETTINGS)/macros.tcl $(SHARED)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(FLOW_SETTINGS)/taps.tcl $(SHARED)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_SETTINGS)/pdn.tcl $(FLOW_SETTINGS)/floorplan_done.tcl $(SHARED)
$(RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_SETTINGS)/budgets.tcl $(FLOW_SETTINGS)/budgets_done.tcl \
    $(FLOW_SETTINGS)/scan_stitch.tcl $(SHARED)
$(RESULTS_DIR)/3_4_place_resized.odb: $(FLOW_SETTINGS)/place_repair.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(FLOW_SETTINGS)/place_done.tcl $(SHARED)
$(RESULTS_DIR)/4_1_cts.odb: $(FLOW_SETTINGS)/cts.tcl $(FLOW_SETTINGS)/cts_done.tcl $(FLOW_SETTINGS)/clocks.tcl \
    $(FLOW_SETTINGS)/timing.tcl $(SHARED)
$(RESULTS_DIR)/5_1_grt.odb: $(FLOW_SETTINGS)/route.tcl $(FLOW_SETTINGS)/timing.tcl $(SHARED)
$(RESULTS_DIR)/5_2_route.odb: $(FLOW_SETTINGS)/route_done.tcl $(SHARED)
$(LOG_DIR)/6_report.log: $(FLOW_SETTINGS)/final.tcl $(FLOW_SETTINGS)/final_done.tcl $(FLOW_SETTINGS)/clocks.tcl \
    $(FLOW_SETTINGS)/timing.tcl $(SHARED)

# The final revision's own hooks, where its settings are in use
ifdef FINAL_SETTINGS
FINAL_SHARED = $(FINAL_SETTINGS)/banks.tcl $(SHARED)
$(RESULTS_DIR)/3_3_place_gp.odb: $(FINAL_SETTINGS)/config.mk $(FINAL_SETTINGS)/budgets.tcl \
    $(FINAL_SETTINGS)/floorplan_budgets.tcl $(FINAL_SHARED)
$(RESULTS_DIR)/3_5_place_dp.odb: $(FINAL_SETTINGS)/spare_cells.tcl $(FINAL_SHARED)
$(RESULTS_DIR)/4_1_cts.odb: $(FINAL_SETTINGS)/cts.tcl $(FINAL_SETTINGS)/cts_done.tcl $(FINAL_SETTINGS)/scan_order.tcl \
    $(FINAL_SETTINGS)/clock_arrival.tcl $(FINAL_SETTINGS)/chains.tcl $(FINAL_SETTINGS)/reports.tcl $(FINAL_SHARED)
$(RESULTS_DIR)/5_1_grt.odb: $(FINAL_SETTINGS)/route_start.tcl $(FINAL_SETTINGS)/route.tcl \
    $(FINAL_SETTINGS)/chains.tcl $(FINAL_SETTINGS)/reports.tcl $(FINAL_SHARED)
endif
