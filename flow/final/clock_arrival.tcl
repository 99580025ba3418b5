# Port registers' clock arrival held to the base's
# The tree builder sets its own insertion delay, and small changes of the placement move it by
# tens of ps. The block's port timing counts from the base's arrival, so where the port registers
# of a clock arrive earlier than the base's at the slow corner, buffers at the clock's root make up
# the difference, each only where it brings the mean nearer to the base's. A later arrival cannot
# be taken back here and is only reported. Root delay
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
    while {$target - $mean > 3.0 && $added < 8} {
        set buffer [insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell [$delay_cell getName] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root -location $location]
        estimate_parasitics -placement
        set next [dict get [rmsc_port_register_means] $clock slow]

        # A buffer that leaves the mean further from the base's than before comes out again. In
        # run pnr_final one buffer took clk from 8.6 ps early to 8.6 ps late at this stage, and
        # 10.7 ps late on the routed block.
        if {abs($next - $target) >= abs($mean - $target)} {
            set name [get_full_name $buffer]
            if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
                rmsc_fail "clock arrival: the root buffer of $clock cannot be found to remove" {}
            }
            remove_buffers [get_cells $name]
            estimate_parasitics -placement
            puts [format "clock arrival: a root buffer on %s would move its port registers to %.1f ps, further from %.1f ps; not kept" \
                $clock $next $target]
            break
        }
        set_dont_touch $buffer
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
