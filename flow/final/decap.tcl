# Decoupling capacitance by region
# The kit's decap cells have no Liberty view, so their capacitance comes from the estimate in
# DECAP_CAPACITANCE_TABLE. Each region's stated amount is DECAP_TARGET_PF.

proc rmsc_decap_capacitance {} {
    if {[info exists ::rmsc_decap_table]} {
        return $::rmsc_decap_table
    }
    set ::rmsc_decap_table_file $::env(DECAP_CAPACITANCE_TABLE)
    set handle [open $::rmsc_decap_table_file]
    set header ""
    set capacitance {}
    foreach line [split [read $handle] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set cell [lindex $fields [lsearch -exact $header cell]]
        if {[lindex $fields [lsearch -exact $header corner]] ne $::env(DECAP_CAPACITANCE_CORNER)} {
            continue
        }
        set value [lindex $fields [lsearch -exact $header $::env(DECAP_CAPACITANCE_COLUMN)]]
        if {![string is double -strict $value]} {
            rmsc_fail "decap: no capacitance for '$cell' in $::rmsc_decap_table_file" [list $line]
        }
        dict set capacitance $cell $value
    }
    close $handle
    foreach cell $::env(DECAP_CELLS) {
        if {![dict exists $capacitance $cell]} {
            rmsc_fail "decap: $cell is not in $::rmsc_decap_table_file" {}
        }
    }
    set ::rmsc_decap_table $capacitance
    return $capacitance
}

# Region of a point: the floorplan's density regions, else "outside"
proc rmsc_decap_region {x y} {
    foreach region $::floorplan(regions) {
        lassign $region name - - boxes
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $name
            }
        }
    }
    return outside
}

proc rmsc_is_decap {inst} {
    expr {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0}
}

# Decap cells and capacitance (fF) by region
proc rmsc_decap_by_region {} {
    set capacitance [rmsc_decap_capacitance]
    set dbu [ord::microns_to_dbu 1]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![rmsc_is_decap $inst]} {
            continue
        }
        set box [$inst getBBox]
        set region [rmsc_decap_region [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        dict incr found "$region cells"
        set total [expr {[dict exists $found "$region fF"] ? [dict get $found "$region fF"] : 0.0}]
        dict set found "$region fF" [expr {$total + [dict get $capacitance [[$inst getMaster] getName]]}]
    }
    return $found
}

# Every region at or above its stated amount; the figures are printed either way
proc rmsc_decap_check {stage} {
    set found [rmsc_decap_by_region]
    set short {}
    foreach {region target} $::env(DECAP_TARGET_PF) {
        set cells [expr {[dict exists $found "$region cells"] ? [dict get $found "$region cells"] : 0}]
        set femto [expr {[dict exists $found "$region fF"] ? [dict get $found "$region fF"] : 0.0}]
        puts [format "decap: %s after %s, %d cells, %.2f pF estimated, %.2f pF stated" \
            $region $stage $cells [expr {$femto / 1000.0}] $target]
        if {$femto / 1000.0 < $target} {
            lappend short [format "%s: %.2f pF of %.2f pF" $region [expr {$femto / 1000.0}] $target]
        }
    }
    if {[llength $short]} {
        rmsc_fail "decap below the stated amount after $stage" $short
    }
}

# Decap near the clock leaf buffers, the clock gates and the densest logic
# Each region's cells go round its anchors in that order, one cell an anchor a round, into the
# free gap nearest the anchor. A gap gives a decap cell at most all but DECAP_GAP_RESERVE sites, so
# that the repairs after routing still find room beside every cell.
proc rmsc_insert_decap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [ord::microns_to_dbu 1]
    set capacitance [rmsc_decap_capacitance]

    # Anchors by region and kind
    set anchors {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set kind ""
        if {[string match ICG* $name]} {
            set kind gates
        } elseif {[regexp {^(BUF|INV)} $name]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[[$load getMTerm] getName] eq "CLK" && [rmsc_is_register [$load getInst]]} {
                        set kind leaves
                        break
                    }
                }
            }
        }
        if {$kind ne ""} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$box yMin]}]
            dict lappend anchors [list [rmsc_decap_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $kind] \
                [list $x $y]
        }
    }

    # Densest logic: bins of DECAP_BIN um by placed cell area, densest first
    set bin [expr {$::env(DECAP_BIN) * $dbu}]
    set bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
        dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0)
            + [$master getWidth] * double([$master getHeight])}]
    }
    set dense {}
    foreach {key area} $bins {
        lassign $key i j
        lappend dense [list [expr {($i * $bin) + $bin / 2}] [expr {($j * $bin) + $bin / 2}] $area]
    }
    foreach entry [lsort -real -decreasing -index 2 $dense] {
        lassign $entry x y
        dict lappend anchors [list [rmsc_decap_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] dense] \
            [list $x $y]
    }

    # Free gaps by row: row index to a list of {x0 x1} in dbu, from the rows less every placed
    # cell and every macro with its halo
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set core_y [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set halo [ord::microns_to_dbu $::floorplan(macro_halo)]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set first [expr {([$box yMin] - $margin - $core_y) / $row_height}]
        set last [expr {([$box yMax] + $margin - $core_y - 1) / $row_height}]
        for {set r $first} {$r <= $last} {incr r} {
            dict lappend taken $r [list $x0 $x1]
        }
    }
    set gaps {}
    set orient {}
    set row_x {}
    foreach row $rows {
        set box [$row getBBox]
        set r [expr {([$box yMin] - $core_y) / $row_height}]
        dict set orient $r [$row getOrient]
        dict set row_x $r [$box xMin]
        set at [$box xMin]
        set used [expr {[dict exists $taken $r] ? [lsort -integer -index 0 [dict get $taken $r]] : {}}]
        foreach interval $used {
            lassign $interval x0 x1
            if {$x1 <= $at || $x0 >= [$box xMax]} {
                continue
            }
            if {$x0 > $at} {
                dict lappend gaps $r [list $at [expr {min($x0, [$box xMax])}]]
            }
            set at [expr {max($at, $x1)}]
        }
        if {$at < [$box xMax]} {
            dict lappend gaps $r [list $at [$box xMax]]
        }
    }

    # Cells by region
    set cell $::env(DECAP_CELL)
    set master [$db findMaster $cell]
    if {$master eq "NULL" || ![dict exists $capacitance $cell]} {
        rmsc_fail "decap: no master or no capacitance for $cell" {}
    }
    set width [$master getWidth]
    set reserve [expr {$::env(DECAP_GAP_RESERVE) * $site_width}]
    set reach $::env(DECAP_ROW_REACH)
    set index 0
    set distance_sum 0.0
    set farthest 0.0
    foreach {region target} $::env(DECAP_TARGET_PF) {
        set wanted [expr {int(ceil($target * 1000.0 / [dict get $capacitance $cell]))}]
        set lists {}
        set sizes {}
        foreach kind {leaves dense gates} {
            set key [list $region $kind]
            set list [expr {[dict exists $anchors $key] ? [dict get $anchors $key] : {}}]
            lappend lists $list
            lappend sizes [llength $list]
        }
        set made 0
        set round 0
        set stalled 0
        while {$made < $wanted && $stalled < 3 * [tcl::mathop::+ {*}$sizes]} {
            set placed_any 0
            foreach list $lists {
                if {![llength $list] || $made >= $wanted} {
                    continue
                }
                lassign [lindex $list [expr {$round % [llength $list]}]] ax ay
                set anchor_row [expr {($ay - $core_y) / $row_height}]

                # Nearest gap that still keeps its reserve, by Manhattan distance to the anchor
                set best ""
                for {set dr 0} {$dr <= $reach} {incr dr} {
                    foreach r [lsort -unique [list [expr {$anchor_row - $dr}] [expr {$anchor_row + $dr}]]] {
                        if {![dict exists $gaps $r]} {
                            continue
                        }
                        set k 0
                        foreach gap [dict get $gaps $r] {
                            lassign $gap x0 x1
                            if {$x1 - $x0 >= $width + $reserve} {
                                set x [expr {min(max($ax - $width / 2, $x0 + $reserve / 2), $x1 - $reserve / 2 - $width)}]
                                set origin [dict get $row_x $r]
                                set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
                                if {$x + $width > $x1} {
                                    incr x -$site_width
                                }
                                set centre_x [expr {($x + $width / 2) / double($dbu)}]
                                set centre_y [expr {($core_y + $r * $row_height + $row_height / 2) / double($dbu)}]
                                if {$x >= $x0 && $x + $width <= $x1
                                    && [rmsc_decap_region $centre_x $centre_y] eq $region} {
                                    set distance [expr {abs($x + $width / 2 - $ax) + $dr * $row_height}]
                                    if {$best eq "" || $distance < [lindex $best 0]} {
                                        set best [list $distance $r $k $x]
                                    }
                                }
                            }
                            incr k
                        }
                    }
                    if {$best ne "" && [lindex $best 0] <= ($dr + 1) * $row_height} {
                        break
                    }
                }
                if {$best eq ""} {
                    incr stalled
                    continue
                }
                lassign $best distance r k x
                set y [expr {$core_y + $r * $row_height}]
                set inst [odb::dbInst_create $block $master decap_$index]
                $inst setOrient [dict get $orient $r]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr index
                incr made
                set placed_any 1
                set distance_sum [expr {$distance_sum + $distance / double($dbu)}]
                set farthest [expr {max($farthest, $distance / double($dbu))}]

                # The gap is split around the new cell
                lassign [lindex [dict get $gaps $r] $k] x0 x1
                set pieces {}
                if {$x > $x0} {
                    lappend pieces [list $x0 $x]
                }
                if {$x + $width < $x1} {
                    lappend pieces [list [expr {$x + $width}] $x1]
                }
                dict set gaps $r [lreplace [dict get $gaps $r] $k $k {*}$pieces]
            }
            incr round
        }
        puts "decap: $region, $made $cell round [lindex $sizes 0] leaf buffers, [lindex $sizes 1] dense bins\
              and [lindex $sizes 2] clock gates"
    }
    global_connect
    check_placement
    puts [format "decap: %d cells, %.2f um from their anchor on average, %.2f um at most" \
        $index [expr {$distance_sum / max(1, $index)}] $farthest]
    rmsc_decap_check "placement"
}
