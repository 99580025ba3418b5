# Picture of the placed design or the routed block, drawn from its DEF
# PICTURE_STAGE names the DEF (3_place by default, 6_final for the routed block). The image is
# taken inside a session of the layout viewer, so the script starts one on itself.

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]

if {![gui::enabled]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(RESULTS_DIR)/$stage.def
    gui::show "source [info script]" false
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    if {$stage eq "6_final"} {
        gui::set_display_controls "Instances/Physical/*" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution [expr {$stage eq "6_final" ? 0.1 : 0.2}] $::env(REPORTS_DIR)/$stage.png
}
