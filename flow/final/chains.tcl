# Scan chains as they stand: trace, leaf clock nets and listing

proc rmsc_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc rmsc_link_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc rmsc_centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc rmsc_manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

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
        set domain [expr {$chain < 14 ? "clk" : "pclk"}]
        set position 0
        foreach inst [dict get $chains $chain] {
            puts $listing "$chain\t$domain\t$position\t[$inst getName]"
            incr position
        }
    }
    close $listing
}
