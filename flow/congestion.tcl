# Congestion estimate of the placed design by global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
