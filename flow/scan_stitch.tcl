# Scan chains stitched by placement

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Chains 0 to 13 take the clk flops and 14 and 15 the pclk flops, as the shift constraints time them.
set chain_groups {{clk 0 14} {pclk 14 2}}

# The clock port behind a flop, through buffers, inverters and clock gates
proc rmsc_clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The net on an output pin, made where the pin has none
proc rmsc_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set base "scan_link_[$inst getId]"
        set name $base
        for {set n 1} {[$block findNet $name] ne "NULL"} {incr n} {
            set name ${base}_$n
        }
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc rmsc_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc rmsc_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan flops by clock domain
set flops {}
set problems {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set root [rmsc_clock_root $inst]
    if {$root ni {clk pclk}} {
        lappend problems "[$inst getName] is clocked from '$root', not from clk or pclk"
        continue
    }
    dict lappend flops $root $inst
}
if {[llength $problems]} {
    rmsc_fail "scan flops outside the two clock domains" $problems
}

# Synchronizer pairs
# The first stage of every rmsc_sync and rmsc_reset_sync is named meta. Its second stage follows
# it in the chain, so that a chain never ends on a first stage and the stage feeds only its own
# next flop.
set second_stage {}
set meta_count 0
foreach inst [$block getInsts] {
    if {![regexp {(^|\.)meta(\$|$)} [$inst getName]]} {
        continue
    }
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend problems "[$inst getName] is not a scan flop"
        continue
    }
    incr meta_count
    set reached {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$load getMaster] getName]
            if {[regexp {^SDF[HL]x} $master] && $pin eq "D"} {
                lappend reached $load
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    if {[llength $reached] != 1} {
        lappend problems "[$inst getName] reaches [llength $reached] flops at their D pin, not one second stage"
        continue
    }
    set second [lindex $reached 0]
    if {[rmsc_clock_root $second] ne [rmsc_clock_root $inst]} {
        lappend problems "[$inst getName] and its second stage [$second getName] have different clocks"
        continue
    }
    dict set second_stage $inst $second
}
if {$meta_count == 0} {
    lappend problems "no synchronizer first stage (an instance named meta) was found"
}
if {[llength $problems]} {
    rmsc_fail "synchronizers that the chains cannot keep together" $problems
}
set paired {}
foreach second [dict values $second_stage] {
    dict set paired $second 1
}

# Chains by domain
# The order runs up one column of width w and down the next. Of the widths tried on a placement
# of this block, w = sqrt(1.5 A / N) for N flops over a box of area A gave the shortest wires.
# The order is then cut into pieces of equal length, and a synchronizer pair is never cut.
set chains {}
set wire_total 0.0
foreach group $chain_groups {
    lassign $group domain first_chain count
    set members [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : {}}]
    if {[llength $members] < $count} {
        rmsc_fail "the $domain domain has [llength $members] scan flops for $count chains" {}
    }

    set units {}
    set x_low Inf
    set x_high -Inf
    set y_low Inf
    set y_high -Inf
    foreach inst $members {
        if {[dict exists $paired $inst]} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend unit [dict get $second_stage $inst]
        }
        lassign [rmsc_centre $inst] x y
        lappend units [list $unit $x $y]
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
    set width [expr {max($dbu * 0.54, sqrt(1.5 * $area / [llength $members]))}]

    set keyed {}
    foreach unit $units {
        lassign $unit cells x y
        set column [expr {int(($x - $x_low) / $width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $cells $column $along]
    }
    set order [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    set total [llength $members]
    set taken 0
    set position 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set target [expr {$piece == $count - 1 ? $total : round(($piece + 1) * double($total) / $count)}]
        set piece_units {}
        while {$taken < $target && $position < [llength $order]} {
            set cells [lindex $order $position 0]
            lappend piece_units $cells
            incr taken [llength $cells]
            incr position
        }

        # Each piece runs the way that keeps its port wires shorter
        set chain [expr {$first_chain + $piece}]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            rmsc_fail "the netlist has no scan_in\[$chain\] or scan_out\[$chain\] port" {}
        }
        set in_at [rmsc_centre $in_port]
        set out_at [rmsc_centre $out_port]
        set head [rmsc_centre [lindex $piece_units 0 0]]
        set tail [rmsc_centre [lindex $piece_units end end]]
        if {[rmsc_distance $in_at $tail] + [rmsc_distance $head $out_at] <
            [rmsc_distance $in_at $head] + [rmsc_distance $tail $out_at]} {
            set piece_units [lreverse $piece_units]
        }
        set cells [concat {*}$piece_units]
        dict set chains $chain [list $domain $cells]
    }
    if {$taken != $total} {
        rmsc_fail "the $domain chains hold $taken of $total flops" {}
    }
}

# Stitch
# Each scan input leaves the data net that it took at the swap. The last flop of a chain drives
# scan_out in place of the tie cell that synthesis left there.
set stitched 0
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] domain cells

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set previous ""
    foreach inst $cells {
        set scan_input [$inst findITerm SI]
        if {$previous ne ""} {
            set net [rmsc_output_net $previous QN]
        }
        $scan_input disconnect
        $scan_input connect $net
        set start_at [rmsc_centre [expr {$previous eq "" ? $in_port : $previous}]]
        set wire_total [expr {$wire_total + [rmsc_distance $start_at [rmsc_centre $inst]]}]
        set previous $inst
        incr stitched
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    set last_net [rmsc_output_net $previous QN]
    if {$old_net ne "NULL"} {
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        $out_port disconnect
        foreach driver $drivers {
            set master [[$driver getMaster] getName]
            if {![string match TIE* $master]} {
                lappend problems "scan_out\[$chain\] is driven by [$driver getName] ($master), not a tie cell"
            }
        }

        # The tie goes only where nothing else is left on its net.
        if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == [llength $drivers]} {
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }
    $out_port connect $last_net
    set wire_total [expr {$wire_total + [rmsc_distance [rmsc_centre $previous] [rmsc_centre $out_port]]}]
}
if {[llength $problems]} {
    rmsc_fail "scan ports that cannot be rewired" $problems
}

# Every flop on exactly one chain, each chain in one domain
set seen {}
foreach chain [dict keys $chains] {
    lassign [dict get $chains $chain] domain cells
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $cells {
        if {[dict exists $seen $inst]} {
            lappend problems "[$inst getName] is on chains [dict get $seen $inst] and $chain"
        }
        dict set seen $inst $chain
        if {[rmsc_clock_root $inst] ne $domain} {
            lappend problems "[$inst getName] on chain $chain is not clocked from $domain"
        }
        if {[[$inst findITerm SI] getNet] ne $net} {
            lappend problems "[$inst getName] on chain $chain does not take the chain's previous flop"
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $net} {
        lappend problems "scan_out\[$chain\] is not driven by the last flop of its chain"
    }
    if {[dict exists $second_stage [lindex $cells end]]} {
        lappend problems "chain $chain ends on the synchronizer stage [[lindex $cells end] getName]"
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
        lappend problems "[$inst getName] is on no chain"
    }
}
if {[llength $problems]} {
    rmsc_fail "scan chains are not whole" $problems
}

# Chain order for the shift simulation
set order_file $::env(RESULTS_DIR)/scan_chains.tsv
set listing [open $order_file w]
puts $listing "chain\tclock\tposition\tflop"
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] domain cells
    set position 0
    foreach inst $cells {
        puts $listing "$chain\t$domain\t$position\t[$inst getName]"
        incr position
    }
}
close $listing

foreach group $chain_groups {
    lassign $group domain first_chain count
    set lengths {}
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        lappend lengths [llength [lindex [dict get $chains $chain] 1]]
    }
    puts "scan: $count $domain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
puts "scan: $stitched flops stitched, [dict size $second_stage] synchronizer pairs kept together,\
      [format %.0f [expr {$wire_total / $dbu}]] um of chain wire by Manhattan distance"
puts "scan: chain order in $order_file"
