# Bank regions in the pin channels, and the cells that belong to them

proc rmsc_plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc rmsc_is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

# The line SRAM of each bank, by bank number
proc rmsc_bank_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]
            && [regexp {^g_bank\[([0-9]+)\]\.u_bank\.u_sram\.u_macro$} [rmsc_plain_name $inst] -> bank]} {
            dict set macros $bank $inst
        }
    }
    if {[dict size $macros] != 8} {
        rmsc_fail "found [dict size $macros] line SRAMs, not 8" [dict keys $macros]
    }
    return $macros
}

# Bank of an instance: its group's number, or the number of the bank whose SRAM it is
proc rmsc_bank_of {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {^bank_([0-9]+)$} [$group getName] -> bank]} {
        return $bank
    }
    if {[[$inst getMaster] isBlock]
        && [regexp {^g_bank\[([0-9]+)\]\.u_bank\.} [rmsc_plain_name $inst] -> bank]} {
        return $bank
    }
    return ""
}

# The one bank that takes every load of a cell, or "" where a load lies elsewhere or on a port
proc rmsc_load_bank {inst} {
    set bank ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set load_bank [rmsc_bank_of [$load getInst]]
            if {$load_bank eq "" || ($bank ne "" && $load_bank ne $bank)} {
                return ""
            }
            set bank $load_bank
        }
    }
    return $bank
}

# Cells that may join a bank: standard cells that are neither registers nor fixed, spare or taps
proc rmsc_may_join {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst getGroup] eq "NULL" && ![rmsc_is_register $inst]
          && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
          && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
          && ![string match spare_* [$inst getName]]}
}

# Drivers of the input nets of a cell
proc rmsc_input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            }
        }
    }
    return $drivers
}

proc rmsc_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Every cell that drives only a bank's cells joins the bank, found backwards from its members.
# With a reach given (bank to {x0 y0 x1 y1} in database units), a cell joins only from inside
# its bank's reach, so that a repeater midway to the middle stays where repair put it. A clock
# buffer joins wherever the tree builder put it.
proc rmsc_grow_banks {{reach {}}} {
    set joined 0
    set frontier {}
    foreach group [[ord::get_db_block] getGroups] {
        if {[regexp {^bank_[0-9]+$} [$group getName]]} {
            foreach inst [$group getInsts] {
                lappend frontier {*}[rmsc_input_drivers $inst]
            }
        }
    }
    foreach macro [dict values [rmsc_bank_macros]] {
        lappend frontier {*}[rmsc_input_drivers $macro]
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst [lsort -unique $frontier] {
            if {![rmsc_may_join $inst]} {
                continue
            }
            set bank [rmsc_load_bank $inst]
            if {$bank eq ""} {
                continue
            }
            if {[dict size $reach] && ![rmsc_drives_clock $inst]} {
                lassign [dict get $reach $bank] x0 y0 x1 y1
                lassign [$inst getLocation] x y
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                    continue
                }
            }
            [[ord::get_db_block] findGroup bank_$bank] addInst $inst
            incr joined
            lappend next {*}[rmsc_input_drivers $inst]
        }
        set frontier $next
    }
    return $joined
}

# A bank's reach: its channel's full width over its SRAM's height
proc rmsc_bank_reach {} {
    set reach {}
    dict for {bank macro} [rmsc_bank_macros] {
        set box [$macro getBBox]
        foreach channel $::floorplan(channels) {
            lassign [lmap value $channel {ord::microns_to_dbu $value}] x0 x1
            if {[$box xMax] == $x0 || [$box xMin] == $x1} {
                dict set reach $bank [list $x0 [$box yMin] $x1 [$box yMax]]
            }
        }
    }
    return $reach
}

# Regions: in each bank's half of its channel, a strip of the given number of sites along the
# SRAM's edge, in runs of rows with free rows between them ({rows_in rows_out}). Members are the
# bank's cells whose names below the bank match one of the patterns.
proc rmsc_make_bank_regions {sites pattern members} {
    set block [ord::get_db_block]
    lassign $pattern rows_in rows_out
    set reach [rmsc_bank_reach]
    dict for {bank macro} [rmsc_bank_macros] {
        set box [$macro getBBox]
        lassign [dict get $reach $bank] channel_x0 - channel_x1 -
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set centre [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
            if {[$row_box xMin] >= $channel_x0 && [$row_box xMax] <= $channel_x1
                && $centre > [$box yMin] && $centre < [$box yMax]} {
                lappend rows [list [$row_box yMin] [$row_box yMax] [$row_box xMin] [$row_box xMax] \
                    [[$row getSite] getWidth]]
            }
        }
        if {![llength $rows]} {
            rmsc_fail "no rows beside bank $bank" {}
        }
        set region [odb::dbRegion_create $block bank_$bank]
        $region setRegionType EXCLUSIVE
        set group [odb::dbGroup_create $block bank_$bank]
        $region addGroup $group
        set index 0
        set run {}
        foreach row [lsort -integer -index 0 $rows] {
            lassign $row y0 y1 x0 x1 site
            set width [expr {$sites * $site}]
            if {[$box xMax] <= $x0} {
                set x1 [expr {$x0 + $width}]
            } else {
                set x0 [expr {$x1 - $width}]
            }
            if {$index % ($rows_in + $rows_out) < $rows_in} {
                if {![llength $run]} {
                    set run [list $x0 $y0 $x1 $y1]
                } else {
                    lset run 3 $y1
                }
            } elseif {[llength $run]} {
                odb::dbBox_create $region {*}$run
                set run {}
            }
            incr index
        }
        if {[llength $run]} {
            odb::dbBox_create $region {*}$run
        }
    }

    # Members: the bank's own registers that the patterns name, then the logic that serves only them
    set registers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]
            || ![regexp {^g_bank\[([0-9]+)\]\.u_bank\.(.*)$} [rmsc_plain_name $inst] -> bank local]} {
            continue
        }
        foreach pattern $members {
            if {[string match $pattern $local]} {
                [$block findGroup bank_$bank] addInst $inst
                incr registers
                break
            }
        }
    }
    set logic [rmsc_grow_banks]
    puts "banks: 8 regions of $sites sites, rows $rows_in in and $rows_out free, $registers named cells and $logic cells of their logic"
    rmsc_report_banks
}

# Cells put in by the tools join the bank whose nets they serve before each legalization.
# Repair and the legalizer follow each other in the flow's own stage scripts, with no hook
# between, so the legalizer is wrapped for the rest of the stage.
proc rmsc_bank_legalizer {} {
    if {[info commands ::rmsc_legalize] ne "" || [[ord::get_db_block] findGroup bank_0] eq "NULL"} {
        return
    }
    rename ::detailed_placement ::rmsc_legalize
    proc ::detailed_placement {args} {
        set joined [rmsc_grow_banks [rmsc_bank_reach]]
        puts "banks: $joined new cells joined their bank's group"
        uplevel 1 [list ::rmsc_legalize {*}$args]
    }
}

# Regions and groups of the banks off, with their cells left where they stand
proc rmsc_release_banks {} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        if {[regexp {^bank_[0-9]+$} [$group getName]]} {
            set region [$group getRegion]
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
            if {$region ne "NULL"} {
                odb::dbRegion_destroy $region
            }
            incr released
        }
    }
    return $released
}

# Member area and region area of each bank
proc rmsc_report_banks {} {
    set block [ord::get_db_block]
    set dbu [ord::microns_to_dbu 1]
    dict for {bank macro} [rmsc_bank_macros] {
        set group [$block findGroup bank_$bank]
        if {$group eq "NULL"} {
            rmsc_fail "bank $bank has no group" {}
        }
        set cells 0
        set area 0.0
        foreach inst [$group getInsts] {
            incr cells
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
        set room 0.0
        foreach box [[$group getRegion] getBoundaries] {
            set room [expr {$room + [$box getDX] * double([$box getDY])}]
        }
        puts [format "banks: bank %d holds %d cells, %.1f um2 in %.1f um2 of region, %.1f%%" \
            $bank $cells [expr {$area / $dbu / $dbu}] [expr {$room / $dbu / $dbu}] [expr {100 * $area / $room}]]
    }
}
