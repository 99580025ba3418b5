# Holds the timing model of rmsc at one corner to the flat timing of the routed block in the open timer

# Ports, clocks, loads, derates and exceptions of the block's constraints
set handle [open $::env(VIEWS_SDC)]
set sdc [regsub -all {\\\n\s*} [read $handle] " "]
close $handle
set periods {}
set ports {}
set loads {}
set derates {}
set excepted {}
foreach line [split $sdc "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
        dict set periods $clock $period
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line \
            -> direction clock port]} {
        dict set ports $port [list $direction $clock]
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
        dict set derates $side $value
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
        foreach {-> port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
            dict set excepted $port 1
        }
    }
}
if {[dict size $periods] == 0 || [dict size $ports] == 0 || [dict size $derates] != 2} {
    puts "MODEL CHECK FAILED: no clocks, port delays or early and late derates in $::env(VIEWS_SDC)"
    exit 1
}

# Port declarations of the netlist, for a top around the model
set handle [open $::env(VIEWS_NETLIST)]
set header [read $handle 20000]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
if {[llength $declarations] == 0} {
    puts "MODEL CHECK FAILED: no port declarations at the head of $::env(VIEWS_NETLIST)"
    exit 1
}

# Each port arc as the top's timer sees it, against zero port delays at the clock pins and no uncertainty
# A setup reads as the period less the slack, a hold as the negative slack, the latest output as the
# period less the slack and the earliest as the slack itself.
proc worst_slack {point port delay} {
    set worst ""
    foreach path [find_timing_paths $point [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc port_arcs {ports periods} {
    set arcs {}
    dict for {port setting} $ports {
        lassign $setting direction clock
        set period [dict get $periods $clock]
        if {$direction eq "input"} {
            set late [worst_slack -from $port max]
            set early [worst_slack -from $port min]
            dict set arcs "$port setup" [expr {$late eq "" ? "" : $period - $late}]
            dict set arcs "$port hold" [expr {$early eq "" ? "" : -$early}]
        } else {
            set late [worst_slack -to $port max]
            set early [worst_slack -to $port min]
            dict set arcs "$port latest" [expr {$late eq "" ? "" : $period - $late}]
            dict set arcs "$port earliest" $early
        }
    }
    return $arcs
}

proc zero_port_delays {ports} {
    dict for {port setting} $ports {
        lassign $setting direction clock
        set_${direction}_delay 0 -clock $clock [get_ports $port]
    }
}

# The model in a top
# The top carries the block's on-chip variation on cell delays, because the model's delay arcs are
# nominal and its setup and hold checks already hold the block's derates. The clocks are
# propagated, so that the model's clock tree delay stays in its arcs.
read_liberty $::env(VIEWS_MODEL)
set wrapper [file join $::env(VIEWS_WORK) views_model_$::env(VIEWS_CORNER).v]
set out [open $wrapper w]
set names [lmap {-> direction range name} $declarations {set name}]
puts $out "module views_model ([join $names {, }]);"
foreach {-> direction range name} $declarations {
    puts $out "  $direction $range$name;"
}
puts $out "  rmsc u_rmsc ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design views_model
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early [dict get $derates early] -cell_delay
set_timing_derate -late [dict get $derates late] -cell_delay
zero_port_delays $ports
set_input_transition 0 [all_inputs]
dict for {port load} $loads {
    if {[get_property [get_ports $port] direction] eq "output"} {
        set_load $load [get_ports $port]
    }
}
set model [port_arcs $ports $periods]

# The routed block, flat, under its own constraints less the uncertainty and the port budgets
# The block is linked after the top and replaces it. Its constraints are read once with the port
# delays at zero, because taking delays off the timed block with unset_input_delay made the timer
# abort in most runs.
set flat_sdc [file join $::env(VIEWS_WORK) views_model_$::env(VIEWS_CORNER).sdc]
set out [open $flat_sdc w]
foreach line [split $sdc "\n"] {
    if {![regexp {^(set_input_delay|set_output_delay|set_clock_uncertainty) } $line]} {
        puts $out $line
    }
}
close $out
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design rmsc
read_spef $::env(VIEWS_SPEF)
read_sdc $flat_sdc
zero_port_delays $ports
set block [port_arcs $ports $periods]

# Side by side
# The difference is the model's figure less the block's. The model is optimistic where it asks
# less setup or hold, or gives an output later at its earliest or earlier at its latest.
set tolerance $::env(VIEWS_MODEL_TOLERANCE)
set corner $::env(VIEWS_CORNER)
set report [open $::env(VIEWS_MODEL_REPORT) w]
puts $report [format "%-20s %-9s %10s %10s %8s" port arc "model ps" "block ps" "diff"]
set largest {}
set optimism {}
set faults {}
set compared 0
set neither 0
foreach key [lsort -dictionary [dict keys $block]] {
    lassign $key port kind
    set flat [dict get $block $key]
    set own [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
    if {$flat eq "" && $own eq ""} {
        puts $report [format "%-20s %-9s %10s %10s   no path in either" $port $kind none none]
        incr neither
        continue
    }
    if {$flat eq "" || $own eq ""} {
        set shown [lmap value [list $own $flat] {expr {$value eq "" ? "none" : [format %.2f $value]}}]
        puts $report [format "%-20s %-9s %10s %10s   one side only" $port $kind {*}$shown]
        lappend faults "$port $kind: model [lindex $shown 0], block [lindex $shown 1]"
        continue
    }
    set difference [expr {$own - $flat}]
    set optimistic [expr {$kind eq "earliest" ? $difference : -$difference}]
    set note ""
    if {[dict exists $excepted $port]} {
        set note "  path exception in the block, not held"
    } else {
        incr compared
        if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
            dict set largest $kind [list $difference $port]
        }
        if {![dict exists $optimism $kind] || $optimistic > [lindex [dict get $optimism $kind] 0]} {
            dict set optimism $kind [list $optimistic $port]
        }
        if {$optimistic > $tolerance} {
            lappend faults [format "%s %s: model %.2f ps, block %.2f ps" $port $kind $own $flat]
            set note "  optimistic"
        }
    }
    puts $report [format "%-20s %-9s %10.2f %10.2f %+8.2f%s" $port $kind $own $flat $difference $note]
}
close $report

puts "model check $corner: $compared arcs held, $neither port arcs in neither, exceptions on\
 [join [lsort [dict keys $excepted]] {, }] shown only"
set worst 0.0
set worst_optimism 0.0
foreach kind {setup hold latest earliest} {
    if {[dict exists $largest $kind]} {
        lassign [dict get $largest $kind] difference port
        lassign [dict get $optimism $kind] optimistic optimistic_port
        set worst [expr {max($worst, abs($difference))}]
        set worst_optimism [expr {max($worst_optimism, $optimistic)}]
        puts [format "model check %s: %-8s largest difference %+7.2f ps (%s), most optimistic %+6.2f ps (%s)" \
            $corner $kind $difference $port $optimistic $optimistic_port]
    }
}
if {$compared == 0} {
    lappend faults "no arc compared"
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    puts [format "MODEL CHECK FAILED: %d arcs of %s are optimistic against the block by more than %.1f ps or have one side only" \
        [llength $faults] $::env(VIEWS_MODEL) $tolerance]
    exit 1
}
puts [format "MODEL CHECK PASSED: %s on %d arcs, largest difference %.2f ps, optimistic by %.2f ps at most against the flat block" \
    $::env(VIEWS_MODEL) $compared $worst $worst_optimism]
