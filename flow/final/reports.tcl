# Figures of the final revision's layout at a stage: banks, port registers, hold buffers, scan links

source [file join [file dirname [info script]] .. clocks.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
source [file join [file dirname [info script]] banks.tcl]
source [file join [file dirname [info script]] chains.tcl]

# Clock pins of the registers at the functional ports: clock to pins
# The scan ports are left out: their registers are the chains' ends, which the chain order moves.
proc rmsc_port_register_pins {} {
    set block [ord::get_db_block]
    set inputs [lmap port [all_inputs] {expr {[regexp {^(clk|pclk|scan_)} [get_name $port]] ? [continue] : $port}}]
    set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set registers [get_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        dict set registers [get_name [get_cells -of_objects $pin]] 1
    }
    set by_clock {}
    foreach clock {clk pclk} {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $cell] && ![[[$block findInst $cell] getMaster] isBlock]} {
                lappend pins $pin
            }
        }
        dict set by_clock $clock $pins
    }
    return $by_clock
}

# Mean clock arrival of those registers: clock to corner to ps, and the count
proc rmsc_port_register_means {{by_clock {}}} {
    if {![llength $by_clock]} {
        set by_clock [rmsc_port_register_pins]
    }
    set means {}
    dict for {clock pins} $by_clock {
        foreach scene {slow fast} {
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [rmsc_arrival $pin $scene]}]
            }
            dict set means $clock $scene [expr {$sum / [llength $pins]}]
        }
        dict set means $clock count [llength $pins]
    }
    return $means
}

# Hold buffers by the pins that they lead to through other buffers
proc rmsc_hold_classes {} {
    set classes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set class logic
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set class port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[rmsc_link_cell $load]} {
                    lappend nets [[$load findITerm Y] getNet]
                } elseif {[[$load getMaster] isBlock]} {
                    set class "SRAM input"
                } elseif {$pin eq "SI"} {
                    set class "scan link"
                } elseif {$class eq "logic" && [rmsc_is_register $load]} {
                    set class "register data"
                }
            }
        }
        dict incr classes $class
    }
    return $classes
}

proc rmsc_final_figures {stage} {
    puts "final: figures after $stage"
    dict for {clock means} [rmsc_port_register_means] {
        puts [format "final: %s port registers (%d), mean clock arrival %.1f ps at the slow corner, %.1f at the fast one" \
            $clock [dict get $means count] [dict get $means slow] [dict get $means fast]]
    }
    set total 0
    foreach {class count} [rmsc_hold_classes] {
        puts "final: $count hold buffers before $class pins"
        incr total $count
    }
    puts "final: $total hold buffers"
    lassign [rmsc_cross_links [rmsc_trace_chains]] crossing links
    puts "final: $crossing of $links scan links join flops on different leaf clock nets"
    foreach scene {slow fast} {
        foreach side {max min} {
            lassign [rmsc_slack_summary $side $scene] worst tns count
            puts [format "final: %s %s worst slack %.1f ps, total %.1f ps over %d endpoints" \
                $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns $count]
        }
    }
    if {[[ord::get_db_block] findGroup bank_0] ne "NULL"} {
        rmsc_report_banks
    }
}
