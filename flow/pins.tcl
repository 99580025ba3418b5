# Block pins by edge, from the floorplan parameters

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set depth $::floorplan(pin_depth)

# Ports in bus order
proc rmsc_port_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        return [format "%s %06d" $base $index]
    }
    return [format "%s %06d" $name 0]
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports [$bterm getName]
}
set ports [lsort -command {apply {{a b} {string compare [rmsc_port_key $a] [rmsc_port_key $b]}}} $ports]

set placed {}
set problems {}
foreach group $::floorplan(pins) {
    lassign $group name edge coordinate patterns spots
    set members {}
    foreach port $ports {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                if {[dict exists $placed $port]} {
                    lappend problems "$port matches both [dict get $placed $port] and $name"
                } else {
                    lappend members $port
                    dict set placed $port $name
                }
                break
            }
        }
    }
    set count [llength $members]
    set room [llength $spots]
    if {$count == 0} {
        lappend problems "pin group $name ($patterns) matches no port"
        continue
    }
    if {$count > $room} {
        lappend problems "pin group $name has $count ports and $room spots"
        continue
    }

    # Spread the group evenly over its spots
    for {set i 0} {$i < $count} {incr i} {
        set pick [expr {$count == 1 ? $room / 2 : round(double($i) * ($room - 1) / ($count - 1))}]
        lassign [lindex $spots $pick] layer along
        set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
        set width [ord::dbu_to_microns $width]
        switch $edge {
            left { set location [list [expr {$coordinate + $depth / 2}] $along]; set size [list $depth $width] }
            right { set location [list [expr {$coordinate - $depth / 2}] $along]; set size [list $depth $width] }
            bottom { set location [list $along [expr {$coordinate + $depth / 2}]]; set size [list $width $depth] }
            top - notch_bottom { set location [list $along [expr {$coordinate - $depth / 2}]]; set size [list $width $depth] }
            default { rmsc_fail "pin group $name has an unknown edge $edge" {} }
        }
        place_pin -pin_name [lindex $members $i] -layer $layer -location $location -pin_size $size
    }
    puts "pins: $count of $name on the $edge edge"
}

foreach port $ports {
    if {![dict exists $placed $port]} {
        lappend problems "$port belongs to no pin group"
    }
}
if {[llength $problems]} {
    rmsc_fail "pins cannot be placed by edge" $problems
}
