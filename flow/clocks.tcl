# Clock tree queries shared by the hooks from the tree on

# Arrival of the rising clk or pclk edge at a pin, midway between early and late
proc rmsc_arrival {pin scene} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\((?:clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    rmsc_fail "no rising clock arrival at [get_full_name $pin]" [split $text "\n"]
}

proc rmsc_mean_arrival {instances scene} {
    set sum 0.0
    foreach inst $instances {
        set sum [expr {$sum + [rmsc_arrival [get_pins [$inst getName]/CLK] $scene]}]
    }
    return [expr {$sum / [llength $instances]}]
}

proc rmsc_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc rmsc_is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Registers that drive an SRAM's inputs, through inverters and buffers
proc rmsc_source_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set load $iterm
        for {set depth 0} {$depth < 12} {incr depth} {
            set net [$load getNet]
            if {$net eq "NULL"} {
                break
            }
            set driver [rmsc_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found [$inst getName] $inst
                break
            }
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] != 1} {
                break
            }
            set load [lindex $inputs 0]
        }
    }
    return [dict values $found]
}

# Nets of the tree above the registers' clock pins that no clock gate or other logic lies on,
# each with its clock pin nearest a point, that pin's arrival at the fast corner and its distance
proc rmsc_free_tree_nets {registers x y} {
    set nets {}
    foreach register $registers {
        set chain {}
        set pin [$register findITerm CLK]
        while {1} {
            set net [$pin getNet]
            set driver [rmsc_driver $net]
            if {$driver eq "NULL"} {
                lappend chain [list $net buffer]
                break
            }
            set inst [$driver getInst]
            lappend chain [list $net [expr {[rmsc_is_buffer $inst] ? "buffer" : "gate"}]]
            if {[$inst findITerm CLK] ne "NULL"} {
                set pin [$inst findITerm CLK]
            } else {
                set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $inputs] != 1} {
                    break
                }
                set pin [lindex $inputs 0]
            }
        }
        # From the root down, the nets up to the first net that a gate drives
        foreach link [lreverse $chain] {
            lassign $link net kind
            if {$kind ne "buffer"} {
                break
            }
            dict set nets [$net getName] $net
        }
    }
    set candidates {}
    set unit [ord::microns_to_dbu 1]
    foreach net [dict values $nets] {
        set nearest ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found px py
            if {!$found} {
                continue
            }
            set distance [expr {(abs($px - $x) + abs($py - $y)) / double($unit)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $iterm $distance $px $py]
            }
        }
        if {$nearest eq ""} {
            continue
        }
        lassign $nearest iterm distance px py
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend candidates [list $net [rmsc_arrival $pin fast] $distance \
            [expr {$px / double($unit)}] [expr {$py / double($unit)}]]
    }
    return $candidates
}

# Tree figures: latency, skew and slew by clock and corner, port registers against the mean,
# and the SRAM clock advance
proc rmsc_report_clocks {file} {
    set block [ord::get_db_block]
    set out [open $file w]

    # Registers at the ports: those that inputs reach and those that drive outputs
    set port_registers {}
    set inputs [lmap port [all_inputs] {expr {[get_name $port] in {clk pclk scan_en} ? [continue] : $port}}]
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set port_registers [get_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        dict set port_registers [get_name [get_cells -of_objects $pin]] 1
    }

    foreach clock {clk pclk} {
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[$block findInst [get_name $cell]] getMaster] isBlock]} {
                continue
            }
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
                continue
            }
            lappend pins $pin
        }
        foreach scene {slow fast} {
            set times {}
            set at_ports {}
            set worst_slew 0
            foreach pin $pins {
                set time [rmsc_arrival $pin $scene]
                lappend times $time
                if {[dict exists $port_registers [get_name [get_cells -of_objects $pin]]]} {
                    lappend at_ports $time
                }
                sta::with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
                if {[regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
                    set worst_slew [expr {max($worst_slew, $slew)}]
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set port_gap 0.0
            foreach time $at_ports {
                set port_gap [expr {max($port_gap, abs($time - $mean))}]
            }
            puts $out [format "%-4s %-4s %5d registers: latency %5.1f to %5.1f ps, mean %5.1f, skew %4.1f, clock pin slew up to %4.1f; %d at ports, up to %4.1f ps from the mean" \
                $clock $scene [llength $pins] $low $high $mean [expr {$high - $low}] $worst_slew [llength $at_ports] $port_gap]
        }
    }

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set registers [rmsc_source_registers $inst]
        set line [format "%-36s" [$inst getName]]
        foreach scene {slow fast} {
            set ahead [expr {[rmsc_mean_arrival $registers $scene] - [rmsc_arrival [get_pins [$inst getName]/clk] $scene]}]
            append line [format " %5.1f ps ahead at %s," $ahead $scene]
        }
        puts $out "$line of its [llength $registers] input registers"
    }
    close $out
    puts "clock tree figures in $file:"
    puts [string trimright [exec cat $file]]
}
