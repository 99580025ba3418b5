# Stage inputs of the low-power level's hooks

$(RESULTS_DIR)/4_1_cts.odb: $(LP_SETTINGS)/config.mk $(LP_SETTINGS)/cts.tcl $(LP_SETTINGS)/cts_done.tcl \
    $(LP_SETTINGS)/sram_gates.tcl
