# Port registers' clock arrival held to the base's
# The tree builder sets its own insertion delay, and the final's tree came out one level shallower
# than the base's. The block's port timing counts from the base's arrival, so each clock gets the
# chain of root buffers (none, one or two, of the sizes in ROOT_DELAY_BUFFERS) that brings the
# mean arrival of its port registers nearest the base's at both corners. Root delay moves every
# register of the clock alike, so only the port constraints, which count from the tree, are read
# again.
#
# Both revisions are judged on global-route estimates at this stage. Placement estimates price
# the trunks of the two trees differently: they put the final 10.4 ps later than the base at the
# slow corner where routing put it 17.1 ps later (runs pnr and f5_ref), while global-route
# estimates put it 16.1 ps later.

source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]

# The flow clears the routing layers from the tree stage, and the global routing setup reads them.
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} layer $::env(ARRIVAL_ROUTING_LAYERS) {
    set ::env($name) $layer
}
source $::env(FASTROUTE_TCL)

proc rmsc_routed_means {pins} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    return [rmsc_port_register_means $pins]
}

proc rmsc_arrival_error {means clock slow fast} {
    expr {max(abs([dict get $means $clock slow] - $slow), abs([dict get $means $clock fast] - $fast))}
}

# A buffer at a port is a port buffer to remove_buffers, which keeps it, so a trial buffer is
# taken out in the database. The mean must then come back to within 2 ps of the reading without
# it, since global routing does not come out exactly the same twice.
proc rmsc_remove_root_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set register_pins [rmsc_port_register_pins]
set changed 0
foreach {clock slow fast} $::env(PORT_CLOCK_ARRIVAL) {
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set die [$block getDieArea]
    set inward [ord::microns_to_dbu 1.0]
    set x [expr {$x <= [$die xMin] ? $x + $inward : ($x >= [$die xMax] ? $x - $inward : $x)}]
    set y [expr {$y <= [$die yMin] ? $y + $inward : ($y >= [$die yMax] ? $y - $inward : $y)}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pins [dict create $clock [dict get $register_pins $clock]]

    set means [rmsc_routed_means $pins]
    set error [rmsc_arrival_error $means $clock $slow $fast]
    puts [format "clock arrival: %s port registers at %.1f ps (slow), %.1f ps (fast) without root delay, against the base's %.1f, %.1f" \
        $clock [dict get $means $clock slow] [dict get $means $clock fast] $slow $fast]

    # Root buffers, one stage at a time
    set chain {}
    for {set stage 1} {$stage <= $::env(ROOT_DELAY_STAGES)} {incr stage} {
        set cells $::env(ROOT_DELAY_BUFFERS)
        set buffer [insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell [lindex $cells 0] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root -location $location]
        set name [get_full_name $buffer]
        set best ""
        foreach cell $cells {
            replace_cell $name $cell
            set trial [rmsc_routed_means $pins]
            set trial_error [rmsc_arrival_error $trial $clock $slow $fast]
            puts [format "clock arrival: %s with %s at root stage %d, %.1f ps (slow), %.1f ps (fast)" \
                $clock $cell $stage [dict get $trial $clock slow] [dict get $trial $clock fast]]
            if {$trial_error < $error} {
                set best $cell
                set error $trial_error
                set kept $trial
            }
        }
        if {$best eq ""} {
            rmsc_remove_root_buffer [$block findInst $name]
            set check [rmsc_routed_means $pins]
            if {abs([dict get $check $clock slow] - [dict get $means $clock slow]) > 2.0} {
                rmsc_fail "clock arrival: $clock reads [dict get $check $clock slow] ps once the trial root buffer is out, not [dict get $means $clock slow] ps" {}
            }
            break
        }
        replace_cell $name $best
        lappend chain $name $best
        set means $kept
        set changed 1
    }
    foreach {name cell} $chain {
        set_dont_touch [get_cells $name]
    }
    puts [format "clock arrival: %s port registers at %.1f ps (slow), %.1f ps (fast) on global-route estimates, against the base's %.1f, %.1f; root delay %s" \
        $clock [dict get $means $clock slow] [dict get $means $clock fast] $slow $fast \
        [expr {[llength $chain] ? [join [dict values $chain] ", "] : "none"}]]
}

if {$changed} {
    detailed_placement
    read_sdc $::env(RMSC_SDC)
}
estimate_parasitics -placement
