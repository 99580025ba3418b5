# Constraints that match nothing stop the flow

source [file join [file dirname [info script]] checks.tcl]

rmsc_check_constraints $::env(RESULTS_DIR)/1_2_yosys.sdc
