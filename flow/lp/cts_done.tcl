# After the clock tree: each SRAM gate's clock input hung early, then the final's steps
#
# The SRAM pins are clocked ahead of their input registers so that macro input hold is met by
# skew. The gate's delay counts into that, so the gate's clock input is hung on the free tree
# (never behind another gate) through a buffer of its own, at the net whose arrival puts the SRAM
# pin, through the gate, the wanted advance ahead of its registers at the fast corner. The buffer
# stands beside the tree's pin and drives the wire to the gate, an early branch where the bank has
# no tree net of the right level near it. Of the nets that a first guess ranks best, each with
# each buffer size, the one that measures nearest the advance without falling short is kept. A
# chain of buffers along a long branch came out later than one strong buffer, and a bare wire on
# a trunk net slowed the registers below it, which spread the port registers' arrival.

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. clocks.tcl]
source [file join [file dirname [info script]] sram_gates.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

proc rmsc_sram_advance {macro registers scene} {
    expr {[rmsc_mean_arrival $registers $scene] - [rmsc_arrival [get_pins [$macro getName]/clk] $scene]}
}

# A gate's branch: one buffer beside the tree's pin, driving the wire to the gate
proc rmsc_hang_gate {gate net x y cell} {
    set block [ord::get_db_block]
    [$gate findITerm CLK] connect $net
    set buffer [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $cell \
        -buffer_name sram_gate_clock_buffer -net_name sram_gate_clock -location [list $x $y]]
    estimate_parasitics -placement
    return [$block findInst [get_full_name $buffer]]
}

proc rmsc_unhang_gate {gate buffer} {
    [$gate findITerm CLK] disconnect
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set advance $::env(SRAM_CLOCK_ADVANCE)
set tries $::env(SRAM_GATE_TRIES)
dict for {macro_name gate_name} [rmsc_sram_gates] {
    set macro [$block findInst $macro_name]
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        rmsc_fail "$gate_name is on the clock net already" {}
    }
    set registers [rmsc_source_registers $macro]
    if {![llength $registers]} {
        rmsc_fail "no register drives $macro_name" {}
    }
    set goal [expr {[rmsc_mean_arrival $registers fast] - $advance - $::env(SRAM_GATE_DELAY)}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set candidates [rmsc_free_tree_nets $registers $pin_x $pin_y]
    if {![llength $candidates]} {
        rmsc_fail "the registers that drive $macro_name have no free tree above them" {}
    }
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        lappend ranked [list [expr {abs($arrival + 12.0 + 0.2 * $distance - $goal)}] $candidate]
    }

    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
        lassign [lindex $entry 1] net arrival distance x y
        foreach cell $::env(SRAM_CLOCK_BUFFERS) {
            set buffer [rmsc_hang_gate $gate $net $x $y $cell]
            set ahead [rmsc_sram_advance $macro $registers fast]
            puts [format "clock tree: %s on %s from (%.1f, %.1f), %.0f um from its gate through %s, %.1f ps ahead at the fast corner" \
                $macro_name [$net getName] $x $y $distance $cell $ahead]
            rmsc_unhang_gate $gate $buffer
            # Short of the advance ranks behind every net that reaches it, and then by how far short
            set score [expr {$ahead >= $advance ? $ahead - $advance : 1000.0 + $advance - $ahead}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $net $x $y $cell]
            }
        }
    }
    lassign $best score net x y cell
    rmsc_hang_gate $gate $net $x $y $cell
    puts [format "clock tree: %s hung on %s through %s and %s, %.1f ps ahead of its %d input registers at the fast corner, %.1f at the slow one" \
        $macro_name [$net getName] $cell $gate_name [rmsc_sram_advance $macro $registers fast] \
        [llength $registers] [rmsc_sram_advance $macro $registers slow]]

    # The gate keeps its size and place: the final's step below would size it by its clock-pin
    # slew, and repair must not move its clock off the wanted advance.
    set_dont_touch [get_cells $gate_name]
}
global_connect

source [file join [file dirname [info script]] .. final cts_done.tcl]
