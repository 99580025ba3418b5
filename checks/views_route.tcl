# Routes a buffer to every signal pin of the abstract from outside the outline, and supplies the
# block from an M9 mesh, as the top will

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_CELL_LEF)
read_lef $::env(VIEWS_LEF)

set db [ord::get_db]
set block_master [$db findMaster rmsc]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$block_master eq "NULL" || $buffer_master eq "NULL"} {
    puts "ROUTE CHECK FAILED: rmsc or the buffer is missing from the LEFs"
    exit 1
}

# Top netlist: the block and one buffer a signal pin
# Bus pins are joined as vectors, because the netlist reader takes no bit of a port by name.
set buses {}
set terms {}
foreach term [$block_master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$term getName]
    lappend terms $term
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set netlist [file join $::env(VIEWS_ROUTE_DIR) views_route.v]
set out [open $netlist w]
puts $out "module views_route ();"
set connections {}
dict for {base bits} $buses {
    if {[llength $bits]} {
        set bits [lsort -integer $bits]
        puts $out "  wire \[[lindex $bits end]:[lindex $bits 0]\] w_$base;"
    } else {
        puts $out "  wire w_$base;"
    }
    lappend connections ".$base\(w_$base)"
}
puts $out "  rmsc u_rmsc ([join $connections {, }]);"
foreach term $terms {
    set name [$term getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set wire "w_$base\[$bit\]"
    } else {
        set wire w_$name
    }
    set cell [string map {[ _ ] {}} $name]
    if {[$term getIoType] eq "INPUT"} {
        puts $out "  BUFx2_ASAP7_75t_L buf_$cell (.Y($wire));"
    } else {
        puts $out "  BUFx2_ASAP7_75t_L buf_$cell (.A($wire));"
    }
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design views_route
set top [ord::get_db_block]

# Die with room on every side
# The offset keeps the block's pins on the tracks of M4 and M5 and the rows on their grid.
set offset 8.64
set width [expr {[ord::dbu_to_microns [$block_master getWidth]] + 2 * $offset}]
set height [expr {[ord::dbu_to_microns [$block_master getHeight]] + 2 * $offset}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(VIEWS_TRACKS)

set origin [ord::microns_to_dbu $offset]
set block [$top findInst u_rmsc]
$block setOrigin $origin $origin
$block setPlacementStatus FIRM

# Outline of the block in the top, from its obstructions on M1
set outline {}
foreach box [$block_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M1"} {
        lappend outline [list [expr {[$box xMin] + $origin}] [expr {[$box yMin] + $origin}] \
            [expr {[$box xMax] + $origin}] [expr {[$box yMax] + $origin}]]
    }
}
proc covered {outline x y} {
    foreach box $outline {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# One buffer a pin, placed 2 to 7.4 um outside the outline on the side where the pin is open
# Pins stand 0.04 um apart on the north edge and a buffer is 0.27 um wide, so the buffers of each
# side are staggered in pin order over ten lanes.
set reach [ord::microns_to_dbu 2]
set placements {}
foreach term $terms {
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $origin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + $origin}]
    set side ""
    foreach {direction dx dy} {north 0 1 south 0 -1 east 1 0 west -1 0} {
        if {![covered $outline [expr {$x + $dx * $reach}] [expr {$y + $dy * $reach}]]} {
            set side $direction
            break
        }
    }
    if {$side eq ""} {
        puts "ROUTE CHECK FAILED: pin [$term getName] has no side outside the outline"
        exit 1
    }
    lappend placements [list $side [expr {$side in {north south} ? $x : $y}] $x $y [$term getName]]
}

set site 54
set row 270
set step [ord::microns_to_dbu 0.6]
set lane 0
set previous ""
foreach placement [lsort -index 0 [lsort -index 1 -integer $placements]] {
    lassign $placement side along x y name
    set lane [expr {$side eq $previous ? ($lane + 1) % 10 : 0}]
    set previous $side
    switch $side {
        north { set y [expr {$y + $reach + $lane * $step}] }
        south { set y [expr {$y - $reach - $lane * $step}] }
        east { set x [expr {$x + $reach + $lane * $step}] }
        west { set x [expr {$x - $reach - $lane * $step}] }
    }
    set buffer [$top findInst buf_[string map {[ _ ] {}} $name]]
    $buffer setOrigin [expr {$x / $site * $site}] [expr {$y / (2 * $row) * 2 * $row}]
    $buffer setPlacementStatus FIRM
}
set pins [llength $placements]

# Supply from an M9 mesh of the top onto the block's M8 straps
# The mesh stands in for the top's own: straps as wide and as far apart as the block's. The
# buffers have no rails here, so only the block joins the supply nets.
add_global_connection -net VDD -inst_pattern {^u_rmsc$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_rmsc$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2
define_pdn_grid -macro -instances u_rmsc -name block -grid_over_boundary
add_pdn_connect -grid block -layers {M8 M9}
if {[catch {pdngen} message]} {
    puts "ROUTE CHECK FAILED: the top's grid does not reach the block: $message"
    exit 1
}
set supply {}
foreach name {VDD VSS} {
    set vias 0
    foreach swire [[$top findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
                incr vias
            }
        }
    }
    if {$vias == 0 || ![check_power_grid -net $name]} {
        puts "ROUTE CHECK FAILED: $name has $vias vias from M9 to the block's M8 straps, or is not in one piece"
        exit 1
    }
    lappend supply "$name $vias"
}

# The global router takes a gcell that the outline cuts for blocked, which overflows it by one
# beside a row of pins. The detailed router's result is the verdict.
set_routing_layers -signal M2-M7
if {[catch {global_route -allow_congestion} message]} {
    puts "ROUTE CHECK FAILED: global routing: $message"
    exit 1
}
if {[catch {detailed_route -output_drc $::env(VIEWS_ROUTE_DRC)} message]} {
    puts "ROUTE CHECK FAILED: detailed routing: $message"
    exit 1
}

set unrouted {}
foreach net [$top getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set markers 0
if {[file exists $::env(VIEWS_ROUTE_DRC)]} {
    set report [open $::env(VIEWS_ROUTE_DRC)]
    set markers [regexp -all -line {violation type} [read $report]]
    close $report
}
if {[llength $unrouted] || $markers} {
    puts "ROUTE CHECK FAILED: [llength $unrouted] of $pins nets unrouted, $markers violations"
    puts "  unrouted: [lrange $unrouted 0 19]"
    exit 1
}
puts "ROUTE CHECK PASSED: every one of $pins signal pins routed from outside the outline, no violation;\
 M9 vias onto the M8 straps: [join $supply {, }]"
