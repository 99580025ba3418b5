# After the clock tree: SRAM clocks, constraints through the tree, repair at both corners

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# SRAM clocks ahead of their input registers
# Each SRAM clock pin gets a buffer of its own, fed from the free register tree (never behind a
# clock gate) at the level whose arrival puts the pin the wanted advance ahead of the registers
# that drive the SRAM, at the fast corner. The buffer stands beside the tree's pin, so that the
# long wire to the SRAM loads the new buffer and not the tree. The eight nets that a first guess
# of buffer and wire delay ranks best are each tried, and the best measured one is kept.
set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_cell $::env(SRAM_CLOCK_BUFFER)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] ne "NULL"} {
        continue
    }
    set name [$inst getName]
    set registers [rmsc_source_registers $inst]
    if {![llength $registers]} {
        rmsc_fail "no register drives $name" {}
    }
    set goal [expr {[rmsc_mean_arrival $registers fast] - $advance}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set candidates [rmsc_free_tree_nets $registers $pin_x $pin_y]
    if {![llength $candidates]} {
        rmsc_fail "the registers that drive $name have no free tree above them" {}
    }
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        lappend ranked [list [expr {abs($arrival + 12.0 + 0.2 * $distance - $goal)}] $candidate]
    }

    set buffer ""
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
        lassign [lindex $entry 1] net arrival distance x y
        if {$buffer eq ""} {
            $clock_pin connect $net
            set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $buffer_cell \
                -buffer_name sram_clock_buffer -net_name sram_clock -location [list $x $y]]
            set buffer [$block findInst [get_full_name $buffer]]
        } else {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $net
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        }
        estimate_parasitics -placement
        set error [expr {abs([rmsc_arrival [get_pins $name/clk] fast] - $goal)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $x $y]
        }
    }
    lassign $best error net x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        estimate_parasitics -placement
    }
    set fast [expr {[rmsc_mean_arrival $registers fast] - [rmsc_arrival [get_pins $name/clk] fast]}]
    set slow [expr {[rmsc_mean_arrival $registers slow] - [rmsc_arrival [get_pins $name/clk] slow]}]
    puts [format "clock tree: %s hung on %s through %s, %.1f ps ahead of its %d input registers at the fast corner, %.1f at the slow one" \
        $name [$net getName] [$buffer getName] $fast [llength $registers] $slow]
}
global_connect

# Constraints through the tree
# Port delays now count from the registers' mean arrival, which the constraints read from the
# tree itself.
set ::clock_tree_built 1
read_sdc $::env(RMSC_SDC)
estimate_parasitics -placement

# Setup and hold at both corners
foreach scene {slow fast} {
    lassign [rmsc_slack_summary min $scene] worst tns count
    puts [format "clock tree: before repair, hold at %s %.1f ps worst, %.1f ps over %d endpoints" $scene $worst $tns $count]
}
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

rmsc_report_clocks $::env(REPORTS_DIR)/4_cts_clocks.rpt
rmsc_report_timing $::env(REPORTS_DIR)/4_cts_timing.rpt
