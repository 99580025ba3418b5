# Macro wall and direction SRAM

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]

# Instances by master, in name order with numbers compared as numbers
set by_master {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend by_master [[$inst getMaster] getName] [$inst getName]
    }
}

# Slots in the order of the parameter file
set slots {}
foreach row $::floorplan(macros) {
    lassign $row slot master x y orient
    dict lappend slots $master [list $slot $x $y $orient]
}
foreach master [dict keys $slots] {
    set names [expr {[dict exists $by_master $master] ? [lsort -dictionary [dict get $by_master $master]] : {}}]
    set wanted [dict get $slots $master]
    if {[llength $names] != [llength $wanted]} {
        rmsc_fail "$master: [llength $wanted] slots and [llength $names] instances" $names
    }
    foreach name $names slot $wanted {
        lassign $slot slot_name x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus LOCKED
        puts "macro: $name ($master) in $slot_name at $x $y $orient"
    }
}

rmsc_check_macros
