# Port registers' clock arrival held to the base's
# The tree builder sets its own insertion delay, and small changes of the placement move it by
# tens of ps. The block's port timing counts from the base's arrival, so where the port registers
# of a clock arrive earlier than the base's at the slow corner, buffers at the clock's root make up
# the difference. A later arrival cannot be taken back here and is only reported. Root delay
# moves every register of the clock alike, so only the port constraints, which count from the
# tree, are read again.

source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster $::env(ROOT_DELAY_BUFFER)]
estimate_parasitics -placement

foreach {clock target} $::env(PORT_CLOCK_ARRIVAL) {
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set die [$block getDieArea]
    set inward [ord::microns_to_dbu 1.0]
    set x [expr {$x <= [$die xMin] ? $x + $inward : ($x >= [$die xMax] ? $x - $inward : $x)}]
    set y [expr {$y <= [$die yMin] ? $y + $inward : ($y >= [$die yMax] ? $y - $inward : $y)}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set mean [dict get [rmsc_port_register_means] $clock slow]
    set added 0
    set step 0.0
    while {$target - $mean > max(3.0, $step / 2) && $added < 8} {
        set buffer [insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell [$delay_cell getName] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root -location $location]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set next [dict get [rmsc_port_register_means] $clock slow]
        set step [expr {$next - $mean}]
        set mean $next
        incr added
    }
    if {$added} {
        detailed_placement
        read_sdc $::env(RMSC_SDC)
        estimate_parasitics -placement
    }
    set fast [dict get [rmsc_port_register_means] $clock fast]
    puts [format "clock arrival: %s port registers at %.1f ps (slow), %.1f ps (fast), against the base's %.1f ps (slow), %d root buffers added" \
        $clock $mean $fast $target $added]
}
