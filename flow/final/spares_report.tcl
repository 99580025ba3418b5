# Spare cells and decap of the routed final revision: a listing of every spare, and tables by
# set kind, region and clock domain

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] decap.tcl]

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1]

# Chain places
set chain_of {}
set handle [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] chain clock position flop
    dict set chain_of $flop [list $chain $position]
}
close $handle

proc rmsc_point {inst} {
    set box [$inst getBBox]
    set dbu [ord::microns_to_dbu 1]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Listing
set listing [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $listing "set\tinstance\tcell\tregion\tx_um\ty_um\tclock\tleaf_driver\tleaf_distance_um\tchain\tposition"
set table {}
set areas {}
set problems {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_(tie|nand2|nor2|inv|inv_a|inv_b|buf|aoi21|oai21|aoi22|oai22|xor2|flop_[0-9]+)$} \
            $name -> tag label]} {
        continue
    }
    if {![regexp {^(middle|north|input|bank|port)_} $tag -> set_region]} {
        lappend problems "$name belongs to no known set"
        continue
    }
    set cell [[$inst getMaster] getName]
    lassign [rmsc_point $inst] x y
    set region [rmsc_decap_region $x $y]
    set clock ""
    set driver ""
    set distance ""
    set chain ""
    set position ""
    set kind [expr {[string match SDF* $cell] ? "flop" : ([string match TIE* $cell] ? "tie" : "gate")}]
    if {$kind eq "flop"} {
        set clock [rmsc_clock_root $inst]
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
                lassign [rmsc_point [$iterm getInst]] dx dy
                set distance [format %.1f [expr {abs($dx - $x) + abs($dy - $y)}]]
            }
        }
        if {$driver eq ""} {
            lappend problems "$name hangs on no clock buffer"
        }
        if {[dict exists $chain_of $name]} {
            lassign [dict get $chain_of $name] chain position
        } else {
            lappend problems "$name is on no chain in scan_chains.tsv"
        }
    }
    puts $listing [join [list $tag $name $cell $region [format %.2f $x] [format %.2f $y] $clock $driver $distance \
        $chain $position] "\t"]
    set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
    dict incr table [list $set_region $region $kind $clock]
    dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + $area}]
}
close $listing
if {[llength $problems]} {
    rmsc_fail "spare flops off the clock tree or the chains" $problems
}

# Tables
set totals {}
foreach key [lsort [dict keys $table]] {
    lassign $key set_region region kind clock
    set place [dict get {middle middle north north input "input corner" bank "bank strips" port ports} $set_region]
    set column [expr {$kind eq "flop" ? "$clock flops" : "${kind}s"}]
    dict incr totals [list $place $region $column] [dict get $table $key]
}
puts "spares: sets, placed region, cells"
foreach key [lsort [dict keys $totals]] {
    lassign $key place region column
    puts "spares: $place, $region, [dict get $totals $key] $column"
}
dict for {region area} $areas {
    puts [format "spares: %.1f um2 in %s" $area $region]
}
puts "spares: listing in $::env(RESULTS_DIR)/spare_cells.tsv"
rmsc_decap_check "routing and the ECO round"
