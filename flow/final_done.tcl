# Slack and clock figures of the routed block, on extracted parasitics

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Parasitics for each corner
# The final report reads its SPEF once for all corners, which left the fast corner's hold a few
# ps off sign-off. Each corner reads it on its own here.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    rmsc_fail "no extracted parasitics in $spef" {}
}
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

rmsc_report_timing $::env(REPORTS_DIR)/6_final_timing.rpt
rmsc_report_clocks $::env(REPORTS_DIR)/6_final_clocks.rpt
