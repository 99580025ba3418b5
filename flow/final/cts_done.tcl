# After the clock tree: chains in leaf net order, the base's steps, clock gates sized to their wire,
# the root delay and the final's figures

source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. cts_done.tcl]

# Clock gates that drive their registers straight
# The tree builder puts no buffer below a gate of four or five registers. In the channels, hold
# repair and legalization can push a bank gate's registers to both sides of the wall gap, where
# no rows are (bank 2's word[4] to word[7], 35 ps of clock-pin slew at the slow corner before
# repair and 64 ps after it, from an ICGx1). Such a gate steps up through CLOCK_GATE_CELLS until
# its registers' clock pins are within CLOCK_GATE_SLEW.
proc rmsc_worst_clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        sta::with_output_to_variable text [list report_slews -scenes slow -digits 3 $pin]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
            rmsc_fail "no clock slew at [get_full_name $pin]" [split $text "\n"]
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set sized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set slew [rmsc_worst_clock_slew $net]
    set before $slew
    foreach cell $::env(CLOCK_GATE_CELLS) {
        if {$slew <= $::env(CLOCK_GATE_SLEW)} {
            break
        }
        replace_cell [$inst getName] $cell
        set slew [rmsc_worst_clock_slew $net]
    }
    if {$slew != $before} {
        puts [format "clock gates: %s now %s, clock-pin slew %.1f ps at the slow corner, %.1f before" \
            [$inst getName] [[$inst getMaster] getName] $slew $before]
        incr sized
    }
}
puts "clock gates: $sized sized up"
if {$sized} {
    detailed_placement
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_arrival.tcl]

rmsc_final_figures "the clock tree and its repair"
