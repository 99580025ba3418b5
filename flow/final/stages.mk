# Stage inputs of the final revision's hooks that the base's stage list does not name

$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FINAL_SETTINGS)/pdn.tcl $(FINAL_SETTINGS)/floorplan_done.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(FINAL_SETTINGS)/global_place_done.tcl $(FINAL_SETTINGS)/spare_cells.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(FINAL_SETTINGS)/detail_place_start.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(FINAL_SETTINGS)/decap.tcl $(DECAP_CAPACITANCE_TABLE)
