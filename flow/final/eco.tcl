# ECO round on the final revision's routed block: the base's round, with the decap kept
# The base's round takes out every filler-class cell, decap included, and puts back fill only.
# Here only the fill cells are taken out, by master name, and the decap is counted by region
# afterwards against its stated amount.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
source [file join [file dirname [info script]] decap.tcl]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Parasitics
# The sign-off's own extraction is read where it is newer than the DEF it was made from, else the
# block is extracted here.
proc rmsc_eco_parasitics {} {
    set folder $::env(ECO_PARASITICS)
    set def $::env(RESULTS_DIR)/6_final.def
    if {[file exists $folder/SS.spef] && [file exists $folder/FF.spef]
        && [file mtime $folder/SS.spef] >= [file mtime $def]} {
        read_spef -corner slow $folder/SS.spef
        read_spef -corner fast $folder/FF.spef
        return "the sign-off's parasitics in $folder"
    }
    set spef $::env(RESULTS_DIR)/7_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    return "a fresh extraction"
}

# Misses by kind: setup, hold, limits
proc rmsc_eco_misses {} {
    set misses {setup 0 hold 0 limits 0}
    foreach scene {slow fast} {
        foreach side {max min} {
            lassign [rmsc_slack_summary $side $scene] worst tns count
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            puts [format "eco: %s %s worst slack %.1f ps, %d endpoints failing" $scene $kind $worst $count]
            dict incr misses $kind $count
        }
    }
    sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    dict set misses limits [regexp -all -line {\(VIOLATED\)} $limits]
    puts "eco: [dict get $misses limits] pins over their slew, capacitance or fanout limit"
    return $misses
}

puts "eco: timing on [rmsc_eco_parasitics]"
set misses [rmsc_eco_misses]
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    rmsc_decap_check "the ECO round"
    puts "eco: nothing to repair, the final files stay as they are"
    exit
}

# Repair
# Cells that the repair leaves as they were are locked through legalization, so that only new and
# resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set fill 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco: $fill fill cells taken out"
global_route -start_incremental
# The round's margins are its own and small, so that it mends the misses and leaves alone the
# endpoints that meet hold.
if {[dict get $misses limits]} {
    repair_design
}
if {[dict get $misses setup]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_vt_swap -verbose
}
if {[dict get $misses hold]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new, resized or moved"

# Wires of the nets that the changed cells touch are routed anew.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect

detailed_route -output_drc $reports/7_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
set handle [open $reports/7_eco_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$left} {
    rmsc_fail "$left router markers left after the ECO route (see $reports/7_eco_drc.rpt)" {}
}
set antennas [check_antennas -report_file $reports/7_eco_antennas.rpt]
if {$antennas} {
    rmsc_fail "$antennas nets break the antenna rules after the ECO route" {}
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
rmsc_decap_check "the ECO round"

# Final files, as the final report writes them
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $results/6_final.spef
}
rmsc_report_timing $reports/7_eco_timing.rpt
set marker [open $results/7_eco.changed w]
puts $marker "[llength $changed] cells new, resized or moved; [dict size $touched] nets routed anew"
close $marker
