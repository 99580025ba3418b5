# Placement checks, its DEF and the slack at each corner

source [file join [file dirname [info script]] checks.tcl]

rmsc_check_endpoints
rmsc_check_macros
rmsc_check_supplies
write_def $::env(RESULTS_DIR)/3_place.def

sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_design_area
sta::redirect_file_end
