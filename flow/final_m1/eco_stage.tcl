# Metal-only change of release 1.2 on the 1.1 final's routed block
# The change list moves pins between nets: spare pins off their tie nets onto logic nets, and
# named input pins of existing cells onto new nets that spare gates drive. No cell is added,
# moved, resized or removed, and fill stays. Only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_start.odb 7_start.sdc
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. timing.tcl]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Change list
# Rows: "net NAME" declares a new net; "pin INSTANCE PIN NET" puts a pin on a net. A row that
# names a missing instance, pin or net stops the stage before anything changes.
set new_nets {}
set moves {}
set problems {}
set handle [open $::env(ECO_CHANGES)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net {
            if {[llength $fields] != 2} {
                lappend problems "line $number: a net row has one name: $line"
            } elseif {[$block findNet [lindex $fields 1]] ne "NULL"} {
                lappend problems "line $number: new net [lindex $fields 1] exists already"
            } else {
                dict set new_nets [lindex $fields 1] $number
            }
        }
        pin {
            if {[llength $fields] != 4} {
                lappend problems "line $number: a pin row has instance, pin and net: $line"
                continue
            }
            lassign [lrange $fields 1 end] inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                lappend problems "line $number: no instance $inst_name"
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                lappend problems "line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
                continue
            }
            if {[$block findNet $net_name] eq "NULL" && ![dict exists $new_nets $net_name]} {
                lappend problems "line $number: no net $net_name, and none declared"
                continue
            }
            set spare [string match spare_* $inst_name]
            if {!$spare && ![$iterm isInputSignal]} {
                lappend problems "line $number: $inst_name/$pin_name is not a spare's pin, so only an input may be cut"
                continue
            }
            set key [$inst getName]/$pin_name
            if {[dict exists $moves $key]} {
                lappend problems "line $number: $inst_name/$pin_name is listed twice"
                continue
            }
            dict set moves $key [list $iterm $net_name $spare]
        }
        default {
            lappend problems "line $number: unknown row: $line"
        }
    }
}
close $handle
if {[llength $problems]} {
    rmsc_fail "change list $::env(ECO_CHANGES)" $problems
}
puts "eco_m1: [dict size $new_nets] new nets and [dict size $moves] pin moves read"

# The start, cell by cell and pin by pin
proc rmsc_snapshot {} {
    set cells {}
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    list $cells $pins
}
lassign [rmsc_snapshot] start_cells start_pins

# Don't-touch
# The spare hook sets it on every spare gate and on each set's tie net. It is cleared on the
# listed spares and on the nets that their pins leave or join, and set again on the tie nets
# that still hold spare pins.
set touched {}
foreach {key move} $moves {
    lassign $move iterm net_name spare
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
    dict set touched $net_name 1
}

global_route -start_incremental

# Pin moves
foreach name [dict keys $new_nets] {
    odb::dbNet_create $block $name
}
foreach {key move} $moves {
    lassign $move iterm net_name spare
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [$block findNet $net_name]
}

# A move outside the list, for the stage's bad case only (ECO_UNLISTED_MOVE: instance, pin, net)
if {[info exists ::env(ECO_UNLISTED_MOVE)] && $::env(ECO_UNLISTED_MOVE) ne ""} {
    lassign $::env(ECO_UNLISTED_MOVE) inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    puts "eco_m1: bad case, $inst_name/$pin_name moved to $net_name without a row"
}

# What changed must be what was listed
lassign [rmsc_snapshot] end_cells end_pins
set problems {}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend problems "$name removed"
    } elseif {[dict get $end_cells $name] ne $cell} {
        lappend problems "$name changed: $cell to [dict get $end_cells $name]"
    }
}
foreach name [dict keys $end_cells] {
    if {![dict exists $start_cells $name]} {
        lappend problems "$name added"
    }
}
dict for {pin net} $end_pins {
    set was [expr {[dict exists $start_pins $pin] ? [dict get $start_pins $pin] : "(no pin)"}]
    if {$was ne $net && ![dict exists $moves $pin]} {
        lappend problems "$pin moved from net '$was' to '$net' without a row"
    }
}
dict for {pin move} $moves {
    if {[dict get $end_pins $pin] ne [lindex $move 1]} {
        lappend problems "$pin is on '[dict get $end_pins $pin]', not on [lindex $move 1]"
    }
}
foreach name [dict keys $new_nets] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
        lappend problems "new net $name has $drivers drivers and [llength [$net getITerms]] pins"
    }
}
if {[llength $problems]} {
    rmsc_fail "the block differs from the start beyond the change list" $problems
}
puts "eco_m1: cells, places and sizes as at the start; [dict size $moves] pins moved as listed"

# Don't-touch again on the spares' tie nets that still hold spare pins
set kept 0
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        if {[llength [$net getITerms]] > 1} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "eco_m1: don't-touch set again on $kept spare tie nets"

# Routing of the changed nets only
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/7_m1_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
set handle [open $reports/7_m1_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$left} {
    rmsc_fail "$left router markers left after the change's route (see $reports/7_m1_drc.rpt)" {}
}
set antennas [check_antennas -report_file $reports/7_m1_antennas.rpt]
if {$antennas} {
    rmsc_fail "$antennas nets break the antenna rules after the change's route" {}
}
global_connect

lassign [rmsc_snapshot] routed_cells routed_pins
if {$routed_cells ne $end_cells || $routed_pins ne $end_pins} {
    rmsc_fail "routing changed cells or connections" {}
}

# Final files
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $results/6_final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $results/6_final.spef
}
rmsc_report_timing $reports/7_m1_timing.rpt

# Paths through the changed nets
sta::redirect_file_begin $reports/7_m1_changed_paths.rpt
foreach name [lsort [dict keys $touched]] {
    set net [get_nets -quiet $name]
    if {$net eq "" || [string match spare_*_low $name]} {
        continue
    }
    puts "=== net $name"
    report_checks -path_delay max -scenes slow -through $net -format end
    report_checks -path_delay min -scenes fast -through $net -format end
}
sta::redirect_file_end
puts "eco_m1: worst paths through the changed nets in $reports/7_m1_changed_paths.rpt"
