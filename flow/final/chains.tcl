# Scan chains as they stand: trace, leaf clock nets and listing

proc rmsc_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc rmsc_link_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The base's chain procedures
# The base's stitch script runs its stitch when sourced, so only its proc commands are evaluated:
# rmsc_clock_root, rmsc_output_net, rmsc_centre and rmsc_distance, as the base signed off with them.
proc rmsc_base_scan_procs {} {
    set file [file join [file dirname [file dirname [file normalize [info script]]]] scan_stitch.tcl]
    set handle [open $file]
    set command ""
    set defined {}
    foreach line [split [read $handle] "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^proc\s+(\S+)} $command -> name]} {
            uplevel #0 $command
            lappend defined $name
        }
        set command ""
    }
    close $handle
    foreach name {rmsc_clock_root rmsc_output_net rmsc_centre rmsc_distance} {
        if {$name ni $defined} {
            rmsc_fail "$file defines no proc $name" $defined
        }
    }
}
rmsc_base_scan_procs

# Scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc rmsc_scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend sinks [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [rmsc_scan_flop $inst]} {
                lappend sinks [list flop $inst]
            } elseif {$pin eq "A" && [rmsc_link_cell $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $sinks
}

# The chains as stitched: chain number to its flops in order
proc rmsc_trace_chains {} {
    set block [ord::get_db_block]
    set limit [llength [$block getInsts]]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set cells {}
        while {1} {
            set sinks [rmsc_scan_sinks $net]
            if {[llength $sinks] != 1} {
                rmsc_fail "chain $chain reaches [llength $sinks] scan inputs or ports after [llength $cells] flops" {}
            }
            lassign [lindex $sinks 0] kind sink
            if {$kind eq "port"} {
                if {$sink ne "scan_out\[$chain\]"} {
                    rmsc_fail "chain $chain ends at $sink" {}
                }
                break
            }
            lappend cells $sink
            if {[llength $cells] > $limit} {
                rmsc_fail "chain $chain runs in a loop" {}
            }
            set net [[$sink findITerm QN] getNet]
            if {$net eq "NULL"} {
                rmsc_fail "[$sink getName] on chain $chain drives no net" {}
            }
        }
        dict set chains $chain $cells
    }
    return $chains
}

proc rmsc_leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Links whose two flops hang on different leaf clock nets
proc rmsc_cross_links {chains} {
    set links 0
    set crossing 0
    dict for {chain cells} $chains {
        foreach previous [lrange $cells 0 end-1] next [lrange $cells 1 end] {
            incr links
            if {[rmsc_leaf_net $previous] ne [rmsc_leaf_net $next]} {
                incr crossing
            }
        }
    }
    list $crossing $links
}

proc rmsc_write_chains {chains file} {
    set listing [open $file w]
    puts $listing "chain\tclock\tposition\tflop"
    foreach chain [lsort -integer [dict keys $chains]] {
        set domain [rmsc_clock_root [lindex [dict get $chains $chain] 0]]
        set position 0
        foreach inst [dict get $chains $chain] {
            puts $listing "$chain\t$domain\t$position\t[$inst getName]"
            incr position
        }
    }
    close $listing
}
