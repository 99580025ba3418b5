# Spare cells for metal-only fixes
# Sourced after global placement, ahead of the scan stitch, so that the spare flops join the
# chains of their clock domain. Each set has one tie cell on every gate input and on the flops' D
# pins. The gates' outputs stay open. A spare flop takes its domain's clock net and the scan
# enable as any other scan flop does, so the clock tree balances it on a leaf of its region and
# a metal-only change needs no clock work. Flops are not dont_touch, because the tree builder
# stops on a dont_touch sink.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1]

# Kinds of set
set set_kinds {
    full {flops 1 gates {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv_a INVx1 inv_b BUFx2 buf AOI21x1 aoi21
                         OAI21x1 oai21 AOI22x1 aoi22 OAI22x1 oai22 XOR2x1 xor2}}
    bank {flops 1 gates {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv BUFx2 buf AOI21x1 aoi21 OAI21x1 oai21}}
    port {flops 2 gates {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv BUFx2 buf}}
}

# Clock and scan enable nets by domain
# Before the tree each domain has one ungated net behind its port and port buffer. That net is
# the one that the most flops of the domain share.
proc rmsc_spare_port_side {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set input [[$iterm getInst] findITerm A]
            if {[$input getNet] ne "NULL"} {
                foreach bterm [[$input getNet] getBTerms] {
                    return [$bterm getName]
                }
            }
        }
    }
    return ""
}

set clock_nets {}
set enable_counts {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        set domain [rmsc_spare_port_side $net]
        if {$domain in {clk pclk}} {
            dict incr clock_nets [list $domain [$net getName]]
        }
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL"} {
        dict incr enable_counts [$enable getName]
    }
}
foreach domain {clk pclk} {
    set best ""
    dict for {key count} $clock_nets {
        lassign $key net_domain name
        if {$net_domain eq $domain && ($best eq "" || $count > [lindex $best 1])} {
            set best [list $name $count]
        }
    }
    if {$best eq ""} {
        rmsc_fail "spare: no ungated $domain net at a scan flop's clock pin" {}
    }
    set domain_net($domain) [$block findNet [lindex $best 0]]
}
set scan_enable ""
dict for {name count} $enable_counts {
    if {$scan_enable eq "" || $count > [lindex $scan_enable 1]} {
        set scan_enable [list $name $count]
    }
}
set scan_enable [$block findNet [lindex $scan_enable 0]]

# Points: region, kind, domain, x, y, and a group where the set must join a bank's fence
set halo $::floorplan(macro_halo)
set points {}

proc rmsc_spare_grid {box columns rows} {
    lassign $box x0 y0 x1 y1
    set grid {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lappend grid [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $grid
}

foreach region $::floorplan(regions) {
    lassign $region name - - boxes
    if {$name ni {middle north}} {
        continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set box [list [expr {$x0 + $halo}] $y0 $x1 $y1]
    lassign $::env(SPARE_[string toupper $name]_GRID) columns rows
    set index 0
    foreach point [rmsc_spare_grid $box $columns $rows] {
        # The north strip holds the register bank and the crossings, so its sets alternate domains.
        set domain [expr {$name eq "north" && $index % 2 == 0 ? "pclk" : "clk"}]
        lappend points [list $name full $domain {*}$point "" ${name}_$index]
        incr index
    }
}

# Input stage corner: east of the gap through the wall, where the pixel input enters the middle
lassign [lindex $::floorplan(keep_outs) 0] - - gap_y0 gap_x1 gap_y1
set corner_x [expr {$gap_x1 + $halo + 0.5 * $::env(SPARE_INPUT_SPAN)}]
for {set k 0} {$k < $::env(SPARE_INPUT_SETS)} {incr k} {
    set y [expr {$gap_y1 + ($k + 0.5) * $::env(SPARE_INPUT_SPAN) / $::env(SPARE_INPUT_SETS) - 0.5 * $::env(SPARE_INPUT_SPAN)}]
    lappend points [list input full clk $corner_x $y "" input_$k]
}

# Bank strips
# The strips are fenced until the clock tree, so a set there joins its bank's group to be legal.
foreach group [$block getGroups] {
    if {![regexp {^bank_[0-9]+$} [$group getName]]} {
        continue
    }
    set boxes [[$group getRegion] getBoundaries]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set taken 0
    for {set k 0} {$k < $::env(SPARE_BANK_SETS)} {incr k} {
        set y [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $::env(SPARE_BANK_SETS)}]
        foreach box $boxes {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend points [list channels bank clk [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {$y / double($dbu)}] $group [$group getName]_$k]
                incr taken
                break
            }
        }
    }
    if {$taken != $::env(SPARE_BANK_SETS)} {
        rmsc_fail "spare: [$group getName] took $taken of its $::env(SPARE_BANK_SETS) sets" {}
    }
}

# Single-bit ports: beside the register behind the port, through its port buffers
foreach {port domain} $::env(SPARE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        rmsc_fail "spare: no port $port" {}
    }
    set net [$bterm getNet]
    set register ""
    for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[regexp {^(BUF|INV)} $master]} {
                    set next [[$inst findITerm A] getNet]
                } else {
                    set register $inst
                }
            } elseif {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && $next eq ""} {
                if {[regexp {^(BUF|INV)} $master]} {
                    set next [[$inst findITerm Y] getNet]
                } else {
                    set register $inst
                }
            }
        }
        if {$register eq ""} {
            if {$next eq "" || $next eq "NULL"} {
                break
            }
            set net $next
        }
    }
    if {$register eq ""} {
        rmsc_fail "spare: no cell found behind port $port" {}
    }
    set box [$register getBBox]
    lappend points [list "port $port" port $domain [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] "" port_$port]
}

# Sets
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set row_height [ord::microns_to_dbu 0.27]
set core_y [ord::microns_to_dbu [lindex $::floorplan(core) 1]]
set count {}
set area 0.0
set index 0
foreach point $points {
    lassign $point region kind domain x y group tag
    set flops [dict get $set_kinds $kind flops]
    set gates [dict get $set_kinds $kind gates]

    set tie [odb::dbInst_create $block $tie_master spare_${tag}_tie]
    set low [odb::dbNet_create $block spare_${tag}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {cell label} $gates {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${tag}_$label]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        lappend members $inst
        dict incr count [list $region $kind gate $domain]
    }
    for {set k 0} {$k < $flops} {incr k} {
        set flop [odb::dbInst_create $block $flop_master spare_${tag}_flop_$k]
        [$flop findITerm D] connect $low
        [$flop findITerm CLK] connect $domain_net($domain)
        [$flop findITerm SE] connect $scan_enable
        lappend members $flop
        dict incr count [list $region $kind flop $domain]
    }
    $low setDoNotTouch 1
    if {$group ne ""} {
        foreach inst $members {
            $group addInst $inst
        }
    }

    # Side by side from the point, on the nearest row, for the legalizer to settle
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set at [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set row_y [expr {$core_y + (([ord::microns_to_dbu $y] - $core_y) / $row_height) * $row_height}]
    foreach inst $members {
        $inst setLocation $at $row_y
        $inst setPlacementStatus PLACED
        incr at [[$inst getMaster] getWidth]
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    incr index
}
global_connect

set gates 0
set flops 0
dict for {key number} $count {
    lassign $key region kind cell domain
    puts "spare: $region, $kind sets, $number [expr {$cell eq "flop" ? "$domain flops" : "gates"}]"
    if {$cell eq "flop"} {
        incr flops $number
    } else {
        incr gates $number
    }
}
puts [format "spare: %d gates and %d flops in %d sets, with %d tie cells, %.1f um2" \
    $gates $flops $index $index [expr {$area / $dbu / $dbu}]]
