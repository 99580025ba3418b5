# Checks that stop the flow, shared by the stage hooks

# Hooks are sourced inside a procedure, so the parameters go to the global level.
uplevel #0 [list source [file join [file dirname [info script]] floorplan_params.tcl]]

proc rmsc_fail {what lines} {
    puts "FLOW CHECK FAILED: $what"
    foreach line [lrange $lines 0 49] {
        puts "  $line"
    }
    if {[llength $lines] > 50} {
        puts "  ... and [expr {[llength $lines] - 50}] more"
    }
    exit 1
}

# Constraints that match nothing
# The canonical SDC that the flow writes drops such lines silently, so the source is read
# again and the warnings of every object query that comes back empty are collected.
proc rmsc_check_constraints {sdc_file} {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc_file} message]
    set text [sta::redirect_string_end]
    if {$status} {
        rmsc_fail "constraints in $sdc_file cannot be read" [list $message]
    }
    set misses {}
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
            lappend misses [string trim $line]
        }
    }
    if {[llength $misses]} {
        rmsc_fail "[llength $misses] constraints in $sdc_file match nothing" $misses
    }
    puts "flow check: every constraint in $sdc_file matches"
}

# Unconstrained endpoints
proc rmsc_check_endpoints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set endpoints {}
    set counted 0
    foreach line [split $text "\n"] {
        if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $line -> count]} {
            set counted $count
        } elseif {$counted && [string trim $line] ne ""} {
            lappend endpoints [string trim $line]
        }
    }
    if {$counted} {
        rmsc_fail "$counted unconstrained endpoints" $endpoints
    }
    puts "flow check: no unconstrained endpoint"
}

# Macros where the floorplan puts them
proc rmsc_check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    lassign $::floorplan(notch) notch_x0 notch_y0 notch_x1 notch_y1
    set width 0
    set height 0
    foreach {x y} $::floorplan(outline) {
        set width [expr {max($width, $x)}]
        set height [expr {max($height, $y)}]
    }
    set problems {}
    set boxes {}
    set expected {}
    foreach row $::floorplan(macros) {
        lassign $row slot master x y orient
        dict lappend expected $master [list $slot $x $y $orient]
    }
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set master_name [$master getName]
        dict incr counts $master_name
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], so a later step may move it"
        }
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} {
            lappend problems "$name is turned $orient; its pins must stay on a vertical edge"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                lappend problems "$name is off the manufacturing grid"
            }
        }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            lappend problems "$name ($x0 $y0 $x1 $y1) is outside the die"
        }
        if {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1} {
            lappend problems "$name ($x0 $y0 $x1 $y1) reaches into the notch"
        }
        foreach {other other_box} $boxes {
            lassign $other_box a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [list $x0 $y0 $x1 $y1]
        set slot_found 0
        if {[dict exists $expected $master_name]} {
            foreach slot [dict get $expected $master_name] {
                lassign $slot - sx sy sorient
                if {abs($sx - $x0) < 0.0005 && abs($sy - $y0) < 0.0005 && $sorient eq $orient} {
                    set slot_found 1
                }
            }
        }
        if {!$slot_found} {
            lappend problems "$name ($master_name at $x0 $y0 $orient) is in no slot of the floorplan"
        }

        # Signal pins on M4 must meet the M4 tracks
        set track_grid [$block findTrackGrid [$tech findLayer M4]]
        set track_ys [$track_grid getGridY]
        set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
        set offset [expr {[lindex $track_ys 0] % $pitch}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {($centre - $offset) % $pitch} {
                lappend problems "[$iterm getName] is off the M4 tracks"
                break
            }
        }
    }
    foreach master [dict keys $expected] {
        set want [llength [dict get $expected $master]]
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$want != $have} {
            lappend problems "the floorplan has $want slots for $master, the netlist $have instances"
        }
    }
    if {[llength $problems]} {
        rmsc_fail "illegal macro placement" $problems
    }
    puts "flow check: [llength [dict keys $boxes]] macros placed legally in their slots"
}

# Supply pins
proc rmsc_check_supplies {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $loose]} {
        rmsc_fail "[llength $loose] supply pins without their supply" $loose
    }
    foreach net {VDD VSS} {
        if {[$block findBTerm $net] eq "NULL"} {
            rmsc_fail "no block pin for $net" {}
        }
        if {[catch {check_power_grid -net $net} message]} {
            rmsc_fail "the grid of $net does not reach every cell" [split $message "\n"]
        }
    }
    puts "flow check: every supply pin is on its grid"
}
