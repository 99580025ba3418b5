# Power grid of the final revision: the base's grid with M5 straps over the channels' west rail ends

source [file join [file dirname [info script]] .. pdn.tcl]

# The base's M5 pitch leaves the west ends of the channel rows with no stack down to the rails.
# In the west channel both straps lie west of the rows, and in the east channel the VSS strap
# covers only the first 90 nm of each rail, too little for the via. Those rail ends were fed from
# the next strap, 4.3 to 5.4 um east. We add the missing straps at the base's width: VDD where
# the east channel's VDD strap stands, 0.222 um into the rows, and VSS 0.51 um into the rows.
# The grid generator drops a strap of its own command that comes within about 0.15 um of another
# net's strap, so the VSS strap keeps 0.168 um from the VDD one rather than the pair's 0.072.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $grid M5] width spacing pitch
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centers {VDD 0.222 VSS 0.51}

foreach {channel nets} {0 {VDD VSS} 1 {VSS}} {
    lassign [lindex $::floorplan(channels) $channel] west east
    set rows_x {}
    foreach row [$block getRows] {
        set x [expr {[lindex [$row getOrigin] 0] / double($dbu)}]
        if {$x >= $west && $x < $east} {
            lappend rows_x $x
        }
    }
    if {![llength $rows_x]} {
        error "no rows in channel $channel ($west to $east um)"
    }
    set rows_x [tcl::mathfunc::min {*}$rows_x]
    foreach net $nets {
        set center [expr {$rows_x + [dict get $centers $net]}]
        add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -number_of_straps 1 \
            -offset [format %.3f [expr {$center - $core_x}]] -nets $net
    }
}
