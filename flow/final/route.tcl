# After global routing: the final's figures and a DEF for the floorplan check, then the base's checks

source [file join [file dirname [info script]] reports.tcl]

rmsc_final_figures "global routing and its repair"
rmsc_report_clocks $::env(REPORTS_DIR)/5_1_grt_clocks.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def

source [file join [file dirname [info script]] .. route.tcl]
