# Small picture of the routed block for the README, drawn from the final DEF
# Environment: DEF (the layout), PICTURE (the PNG to write), LEFS (technology LEF first).

if {![gui::enabled]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    gui::show "source [info script]" false
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::fit
    save_image -resolution 0.4 $::env(PICTURE)
}
