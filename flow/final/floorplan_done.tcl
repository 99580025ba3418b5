# Floorplan checks of the final revision: stacks at the channels' west rail ends, then the base's

source [file join [file dirname [info script]] .. checks.tcl]

# Every rail in a channel must have a stack down from M5 within 0.6 um of its west end. The grid
# generator drops a strap it cannot place without a word, so the straps of flow/final/pdn.tcl
# are checked here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.6 * $dbu)}]
set missing {}
set fed 0

foreach channel $::floorplan(channels) {
    lassign $channel west east
    set west [expr {round($west * $dbu)}]
    set east [expr {round($east * $dbu)}]
    set rows_x {}
    foreach row [$block getRows] {
        set x [lindex [$row getOrigin] 0]
        if {$x >= $west && $x < $east} {
            lappend rows_x $x
        }
    }
    if {![llength $rows_x]} {
        rmsc_fail "no rows in the channel at x [expr {$west / double($dbu)}] um" {}
    }
    set rows_x [tcl::mathfunc::min {*}$rows_x]

    foreach net {VDD VSS} {
        set rails {}
        set stacks {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] x y
                    if {[[$via getBottomLayer] getName] eq "M2" && $x >= $rows_x && $x <= $rows_x + $reach} {
                        lappend stacks $y
                    }
                } elseif {[[$box getTechLayer] getName] eq "M2" && [$box xMin] == $rows_x} {
                    lappend rails [list [$box yMin] [$box yMax]]
                }
            }
        }
        if {![llength $rails]} {
            rmsc_fail "no $net rails in the channel at x [expr {$rows_x / double($dbu)}] um" {}
        }
        foreach rail $rails {
            lassign $rail low high
            set found 0
            foreach y $stacks {
                if {$y >= $low && $y <= $high} {
                    set found 1
                    break
                }
            }
            if {$found} {
                incr fed
            } else {
                lappend missing [format "%s rail at y %.3f, channel from x %.3f um" $net \
                    [expr {($low + $high) / 2.0 / $dbu}] [expr {$rows_x / double($dbu)}]]
            }
        }
    }
}
if {[llength $missing]} {
    rmsc_fail "[llength $missing] channel rails without a stack within 0.6 um of their west end" $missing
}
puts "flow check: $fed channel rails with a stack within 0.6 um of their west end"

source [file join [file dirname [info script]] .. floorplan_done.tcl]
