# Well taps, also in the short rows beside the macros

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set halo $::floorplan(macro_halo)
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# Keep-outs: rows cut away
# The gap through the wall carries the pixel input wires only.
foreach keep_out $::floorplan(keep_outs) {
    lassign $keep_out name x0 y0 x1 y1
    set x0 [ord::microns_to_dbu $x0]
    set y0 [ord::microns_to_dbu $y0]
    set x1 [ord::microns_to_dbu $x1]
    set y1 [ord::microns_to_dbu $y1]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set row_name [$row getName]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set step [$row getSpacing]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west [expr {($x0 - $row_x) / $step}]
        if {$west > 0} {
            odb::dbRow_create $block ${row_name}_west $site $row_x $row_y $orient HORIZONTAL $west $step
        }
        set east_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
        set east [expr {($row_end - $east_x) / $step}]
        if {$east > 0} {
            odb::dbRow_create $block ${row_name}_east $site $east_x $row_y $orient HORIZONTAL $east $step
        }
        incr cut
    }
    puts "rows: $cut cut by the keep-out $name"
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

# Row pieces that the tap command left without a tap
# The stock tap command skips pieces under 14 um, such as the rows of the pin channels. Each such
# piece gets a tap at its west end, which covers the whole 6 um of a channel row.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $x0 && $x < $x1} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        continue
    }
    if {$x1 - $x0 < [$tap_master getWidth]} {
        continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x0 $y
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps: $added added in short rows"
