# Ahead of the clock tree: the final's steps, with each SRAM kept on its own clock gate
#
# The base's step takes every SRAM clock pin off its net, for cts_done.tcl to hang it on the free
# tree. Here the pin stays on its gate's output and the gate's clock input comes off instead, so
# that the tree builder does not balance the gate as a sink. Each gate moves beside its SRAM's
# clock pin and takes the size that drives the pin within the view's transition limit.

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] sram_gates.tcl]

set block [ord::get_db_block]
set gates [rmsc_sram_gates]

source [file join [file dirname [info script]] .. final cts.tcl]

set unit [ord::microns_to_dbu 1]
dict for {macro_name gate_name} $gates {
    set macro [$block findInst $macro_name]
    set gate [$block findInst $gate_name]
    [$macro findITerm clk] connect [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    replace_cell $gate_name $::env(SRAM_CLOCK_GATE_CELL)

    lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
    set width [[$gate getMaster] getWidth]
    set macro_box [$macro getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $width - $unit : [$macro_box xMax] + $unit}]
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "sram gates: %s drives %s as %s from (%.2f, %.2f), its clock input off the tree" \
        $gate_name $macro_name $::env(SRAM_CLOCK_GATE_CELL) [expr {$x / double($unit)}] [expr {$pin_y / double($unit)}]]
}
detailed_placement
puts "sram gates: [dict size $gates] SRAM clock pins on their own gates"
