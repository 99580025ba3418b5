# Ahead of detailed placement: repair buffers into their banks, and the spare cells

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] banks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

if {[$block findGroup bank_0] ne "NULL"} {
    puts "banks: [rmsc_grow_banks [rmsc_bank_reach]] cells from placement repair joined their bank's group"
}

# Spare cells
# Sets of small LVT gates on a square grid over the middle, and SPARE_BANK_SETS sets inside each
# bank's strip in the pin channel, spread along its SRAM. Each set has one tie cell on all its
# inputs, and its outputs stay open. There are no spare flops: an unclocked flop is one more
# register without a clock, and a clocked one is a sink that the tree has to balance, so a fix
# that needs a register takes a functional ECO instead.
set sets {
    {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv BUFx2 buf AOI21x1 aoi21 OAI21x1 oai21}
    {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv BUFx2 buf AOI22x1 aoi22 OAI22x1 oai22}
}
set per_set [expr {[llength [lindex $sets 0]] / 2}]
set bank_sets $::env(SPARE_BANK_SETS)
set wanted [expr {max(1, round($::env(SPARE_CELLS) / double($per_set)) - 8 * $bank_sets)}]

# A channel takes spare cells only where the bank strips leave a centre of a micron or more.
set halo $::floorplan(macro_halo)
set strip [expr {$::env(BANK_REGION_SITES) * 0.054}]
set middle {}
set channels {}
foreach region $::floorplan(regions) {
    lassign $region name - - boxes
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$name eq "middle"} {
            lappend middle [list [expr {$x0 + $halo}] $y0 $x1 $y1]
        } elseif {$name eq "channels" && $x1 - $x0 - 2 * ($halo + $strip) >= 1.0} {
            lappend channels $box
        }
    }
}
if {![llength $channels]} {
    puts "spare: the bank strips leave the channels no centre, so their sets stand in the strips"
}

proc rmsc_kept_out {x y} {
    foreach keep_out $::floorplan(keep_outs) {
        lassign $keep_out - x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0} {
            return 1
        }
    }
    return 0
}

# Grid points for a pitch: a square grid over each middle box, a column down each channel
proc rmsc_spare_points {pitch middle channels} {
    set points {}
    foreach box $middle {
        lassign $box x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
        set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
                    [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}] middle]
            }
        }
    }
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]
            if {![rmsc_kept_out $x $y]} {
                lappend points [list $x $y channel]
            }
        }
    }
    return $points
}

set best ""
for {set pitch 4.0} {$pitch < 40.0} {set pitch [expr {$pitch + 0.05}]} {
    set count [llength [rmsc_spare_points $pitch $middle $channels]]
    if {$best eq "" || abs($count - $wanted) < abs([lindex $best 1] - $wanted)} {
        set best [list $pitch $count]
    }
}
set pitch [lindex $best 0]
set points [rmsc_spare_points $pitch $middle $channels]

# Bank strips
# The strips are fenced until the clock tree, so a set there joins its bank's group to be legal.
set dbu [ord::microns_to_dbu 1]
foreach group [$block getGroups] {
    if {![regexp {^bank_[0-9]+$} [$group getName]]} {
        continue
    }
    set boxes [[$group getRegion] getBoundaries]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    for {set k 0} {$k < $bank_sets} {incr k} {
        set y [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $bank_sets}]
        foreach box $boxes {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {$y / double($dbu)}] $group]
                break
            }
        }
    }
}
if {[llength $points] != [llength [rmsc_spare_points $pitch $middle $channels]] + 8 * $bank_sets} {
    rmsc_fail "spare: not every bank strip took its $bank_sets sets" {}
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set row_height [ord::microns_to_dbu 0.27]
set core_y [ord::microns_to_dbu [lindex $::floorplan(core) 1]]
set cells 0
set area 0.0
set in_channels 0
set index 0
foreach point $points {
    lassign $point x y where
    set kinds [lindex $sets [expr {$index % [llength $sets]}]]
    set x [ord::microns_to_dbu $x]
    set y [expr {$core_y + (([ord::microns_to_dbu $y] - $core_y) / $row_height) * $row_height}]

    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind label} $kinds {
        set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] spare_${index}_$label]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend members $inst
        incr cells
        if {$where ne "middle"} {
            incr in_channels
        }
    }
    if {$where ni {middle channel}} {
        foreach inst $members {
            $where addInst $inst
        }
    }

    # Side by side from the grid point, for the legalizer to settle
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set at [expr {$x - $width / 2}]
    foreach inst $members {
        $inst setLocation $at $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr at [[$inst getMaster] getWidth]
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    $low setDoNotTouch 1
    incr index
}
global_connect

puts [format "spare: %d cells in %d sets at a pitch of %.2f um, %d of them in the channels, with %d tie cells, %.1f um2" \
    $cells $index $pitch $in_channels $index [expr {$area / $dbu / $dbu}]]
