# Floorplan checks and its DEF

source [file join [file dirname [info script]] checks.tcl]

rmsc_check_supplies
rmsc_check_macros
write_def $::env(RESULTS_DIR)/2_floorplan.def
