# After global routing: no overflow, supplies of the repair cells, the slack on routed estimates

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Overflow after the last incremental route
# The flow's last incremental route, after power recovery, names the report that counts. The
# router writes a report only where some gcell edge is over capacity.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {![file exists $report]} {
    set report $::env(REPORTS_DIR)/congestion.rpt
}
set overflow 0
if {[file exists $report]} {
    set handle [open $report]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
if {$overflow} {
    rmsc_fail "$overflow gcell edges over capacity after global routing (see $report)" {}
}
puts "flow check: no gcell edge over capacity"

global_connect
estimate_parasitics -global_routing
rmsc_report_timing $::env(REPORTS_DIR)/5_1_grt_timing.rpt
