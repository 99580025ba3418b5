# Scan chains in leaf clock net order, after the clock tree
# Each domain's flops are sorted by the clock net at their CLK pin and then by place, and cut
# into the domain's chains again. A link between two flops on one leaf net needs no hold buffer.

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]

set chain_groups {{clk 0 14} {pclk 14 2}}

# A kept port buffer takes its new input with dont_touch lifted for the move
proc rmsc_rewire {pin net} {
    set owner [expr {[string match *dbITerm* $pin] ? [$pin getInst] : ""}]
    set kept [expr {$owner ne "" && [$owner isDoNotTouch]}]
    if {$kept} {
        $owner setDoNotTouch 0
    }
    if {$net eq ""} {
        $pin disconnect
    } else {
        $pin connect $net
    }
    if {$kept} {
        $owner setDoNotTouch 1
    }
}

set placed [rmsc_trace_chains]
if {[dict size $placed] != 16} {
    rmsc_fail "found [dict size $placed] scan chains, not 16" {}
}
rmsc_write_chains $placed $::env(RESULTS_DIR)/scan_chains_placed.tsv
lassign [rmsc_cross_links $placed] crossing links
puts "scan: as stitched at placement, $crossing of $links links join flops on different leaf clock nets"

# Where each chain enters and leaves
# A chain's first flop takes the net that its first flop has now, whatever buffers the port put
# on it. Its last flop drives the port or the port's kept buffer, and repair buffers between
# the old last flop and that pin go with the old links.
set entries {}
set exits {}
dict for {chain cells} $placed {
    dict set entries $chain [[[lindex $cells 0] findITerm SI] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set exit [list port $port]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    # A kept port buffer is the exit only where it drives the port alone. Before the tree the
    # port buffers were put on the port's whole net, so where the old last flop's output also
    # feeds logic, the buffer drives that logic too and stays with it.
    set alone 1
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set alone 0
        }
    }
    if {$driver ne "" && [$driver isDoNotTouch] && [rmsc_link_cell $driver] && $alone} {
        set exit [list pin [$driver findITerm A]]
    }
    dict set exits $chain $exit
}

# Units: a synchronizer's first stage and the second stage that follows it stay together
set units {}
set domain_of {}
foreach group $chain_groups {
    lassign $group domain first_chain count
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        set cells [dict get $placed $chain]
        for {set position 0} {$position < [llength $cells]} {incr position} {
            set inst [lindex $cells $position]
            if {[regexp {(^|\.)meta(\$|$)} [$inst getName]]} {
                if {$position == [llength $cells] - 1} {
                    rmsc_fail "chain $chain ends on the synchronizer stage [$inst getName]" {}
                }
                incr position
                dict lappend units $domain [list $inst [lindex $cells $position]]
            } else {
                dict lappend units $domain [list $inst]
            }
        }
    }
}

# Order: leaf nets up one column and down the next by their centre, as the stitch at placement
# orders flops, and within a net from the nearest flop on. The order is then cut into pieces of
# equal length without cutting a unit.
set chains {}
foreach group $chain_groups {
    lassign $group domain first_chain count
    set by_net {}
    foreach unit [dict get $units $domain] {
        dict lappend by_net [rmsc_leaf_net [lindex $unit 0]] $unit
    }
    set x_low Inf
    set x_high -Inf
    set y_low Inf
    set y_high -Inf
    set nets {}
    dict for {net net_units} $by_net {
        set x 0.0
        set y 0.0
        foreach unit $net_units {
            lassign [rmsc_centre [lindex $unit 0]] ux uy
            set x [expr {$x + $ux}]
            set y [expr {$y + $uy}]
        }
        set x [expr {$x / [llength $net_units]}]
        set y [expr {$y / [llength $net_units]}]
        lappend nets [list $net $x $y]
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
    set width [expr {max(1.0, sqrt(1.5 * $area / [llength $nets]))}]
    set keyed {}
    foreach entry $nets {
        lassign $entry net x y
        set column [expr {int(($x - $x_low) / $width)}]
        lappend keyed [list $net $column [expr {$column % 2 ? -$y : $y}]]
    }

    set order {}
    set at ""
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        set left [dict get $by_net [lindex $entry 0]]
        while {[llength $left]} {
            set best 0
            if {$at ne ""} {
                set best_distance Inf
                for {set index 0} {$index < [llength $left]} {incr index} {
                    set distance [rmsc_distance $at [rmsc_centre [lindex $left $index 0]]]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $unit
            set at [rmsc_centre [lindex $unit end]]
        }
    }

    set total 0
    foreach unit $order {
        incr total [llength $unit]
    }
    set taken 0
    set position 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set target [expr {$piece == $count - 1 ? $total : round(($piece + 1) * double($total) / $count)}]
        set piece_units {}
        while {$taken < $target && $position < [llength $order]} {
            set unit [lindex $order $position]
            lappend piece_units $unit
            incr taken [llength $unit]
            incr position
        }
        set chain [expr {$first_chain + $piece}]
        set in_at [rmsc_centre [$block findBTerm "scan_in\[$chain\]"]]
        set out_at [rmsc_centre [$block findBTerm "scan_out\[$chain\]"]]
        set head [rmsc_centre [lindex $piece_units 0 0]]
        set tail [rmsc_centre [lindex $piece_units end end]]
        if {[rmsc_distance $in_at $tail] + [rmsc_distance $head $out_at] <
            [rmsc_distance $in_at $head] + [rmsc_distance $tail $out_at]} {
            set piece_units [lreverse $piece_units]
        }
        dict set chains $chain [concat {*}$piece_units]
    }
}

# Old links off
# Every scan input and exit pin leaves its net. Buffers and inverters that then drive nothing
# served the old links alone and are removed, and so are link nets that nothing is left on. The
# nets that enter the chains stay as they are.
set kept {}
dict for {chain net} $entries {
    dict set kept [$net getName] 1
}
set loose {}
dict for {chain cells} $placed {
    foreach inst $cells {
        set scan_input [$inst findITerm SI]
        lappend loose [[$scan_input getNet] getName]
        $scan_input disconnect
    }
    lassign [dict get $exits $chain] kind exit
    lappend loose [[$exit getNet] getName]
    rmsc_rewire $exit ""
}
set removed 0
while {[llength $loose]} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $kept $name] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver ne "" && [rmsc_link_cell $driver] && ![$driver isDoNotTouch]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        if {$input ne "NULL"} {
            lappend loose [$input getName]
        }
    }
    if {![llength [$net getITerms]] || [string match scan_link_* $name]} {
        odb::dbNet_destroy $net
    }
}

# New links
set wire 0.0
dict for {chain cells} $chains {
    set net [dict get $entries $chain]
    foreach inst $cells {
        [$inst findITerm SI] connect $net
        set net [rmsc_output_net $inst QN]
    }
    lassign [dict get $exits $chain] kind exit
    rmsc_rewire $exit $net
    foreach previous [lrange $cells 0 end-1] next [lrange $cells 1 end] {
        set wire [expr {$wire + [rmsc_distance [rmsc_centre $previous] [rmsc_centre $next]]}]
    }
}

# Port buffers
# A chain that leaves through the port itself gets a kept buffer of its own between its last flop
# and the port, so that the port never shares a net with logic.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain cells} $chains {
    lassign [dict get $exits $chain] kind exit
    if {$kind ne "port"} {
        continue
    }
    set tail_net [$exit getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_port_net_$chain"]
    $exit disconnect
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
    $exit connect $port_net
    lassign [$exit getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
global_connect
puts "scan: $port_buffers scan outputs given a port buffer of their own"

# Every flop once, each chain in its domain, whole from port to port
set reordered [rmsc_trace_chains]
set problems {}
set seen {}
dict for {chain cells} $reordered {
    if {$cells ne [dict get $chains $chain]} {
        lappend problems "chain $chain does not run in the new order"
    }
    set domain [expr {$chain < 14 ? "clk" : "pclk"}]
    foreach inst $cells {
        if {[dict exists $seen $inst]} {
            lappend problems "[$inst getName] is on chains [dict get $seen $inst] and $chain"
        }
        dict set seen $inst $chain
    }
    if {[regexp {(^|\.)meta(\$|$)} [[lindex $cells end] getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [[lindex $cells end] getName]"
    }
}
dict for {chain cells} $placed {
    set domain [expr {$chain < 14 ? "clk" : "pclk"}]
    foreach inst $cells {
        if {![dict exists $seen $inst]} {
            lappend problems "[$inst getName] is on no chain"
        } elseif {([dict get $seen $inst] < 14) != ($chain < 14)} {
            lappend problems "[$inst getName] left the $domain domain"
        }
    }
}
if {[llength $problems]} {
    rmsc_fail "scan chains are not whole after the new order" $problems
}

rmsc_write_chains $reordered $::env(RESULTS_DIR)/scan_chains.tsv
lassign [rmsc_cross_links $reordered] crossing links
set lengths [lmap cells [dict values $reordered] {llength $cells}]
puts "scan: in leaf net order, $crossing of $links links join flops on different leaf clock nets"
puts [format "scan: 16 chains of %d to %d flops, %d link buffers removed, %.0f um of chain wire by Manhattan distance" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $removed [expr {$wire / [ord::microns_to_dbu 1]}]]
puts "scan: chain order in $::env(RESULTS_DIR)/scan_chains.tsv, the order at placement in scan_chains_placed.tsv"
