# The final's figures on a saved stage (FIGURES_STAGE: 4_1_cts, 5_1_grt or 6_final), for runs
# that the final's hooks did not make, such as the base's
# The stage is read from the run's results folder, and a routed one with its extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FIGURES_STAGE)
load_design $stage.odb [dict get {4_1_cts 4_cts.sdc 5_1_grt 5_1_grt.sdc 6_final 6_final.sdc} $stage]
source [file join [file dirname [info script]] reports.tcl]

if {$stage eq "4_1_cts"} {
    estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
    }
}
rmsc_final_figures $stage
