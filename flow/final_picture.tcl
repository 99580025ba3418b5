# Picture of the routed block, drawn from its DEF
# The image is taken inside a session of the layout viewer, so the script starts one on itself.

if {![gui::enabled]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(RESULTS_DIR)/6_final.def
    gui::show "source [info script]" false
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution 0.1 $::env(REPORTS_DIR)/6_final.png
}
