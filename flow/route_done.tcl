# After detailed routing: supplies of the antenna cells, router markers and antennas

source [file join [file dirname [info script]] checks.tcl]

global_connect

# The router's own count of what is left, from the marker file that it writes
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $markers]} {
    rmsc_fail "the router wrote no marker file $markers" {}
}
set handle [open $markers]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$left} {
    rmsc_fail "$left router markers left after detailed routing (see $markers)" {}
}
puts "flow check: no router marker left"

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt]
if {$antennas} {
    rmsc_fail "$antennas nets break the antenna rules (see $::env(REPORTS_DIR)/5_2_antennas.rpt)" {}
}
puts "flow check: no antenna violation"
