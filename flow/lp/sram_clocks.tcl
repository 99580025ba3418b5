# SRAM clocks of a routed block: each SRAM pin on a clock gate of its own (SRAM_GATES=1), and
# how far it is clocked ahead of its input registers at both corners, at least SRAM_ADVANCE_MIN
# ps at the fast one. With the gate's enable slack, the SRAMs' read slack and the hold buffers
# before SRAM inputs, the same script gives the final's figures (SRAM_GATES=0).
#
# SRAM_CLOCK_DAMAGE makes the bad cases in memory before the check: "ungated" puts bank 3's SRAM
# pin on its gate's clock input net, "late" hangs bank 3's gate on the leaf net of one of the
# registers that drive that SRAM.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. clocks.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
source [file join [file dirname [info script]] .. final reports.tcl]
source [file join [file dirname [info script]] .. final chains.tcl]
source [file join [file dirname [info script]] sram_gates.tcl]

set block [ord::get_db_block]
set gated $::env(SRAM_GATES)
set damage [expr {[info exists ::env(SRAM_CLOCK_DAMAGE)] ? $::env(SRAM_CLOCK_DAMAGE) : ""}]
set victim {g_bank\[3\].u_bank.u_sram.u_macro}

# Damaged copies
if {$damage ne ""} {
    set macro [$block findInst $victim]
    set gate [[rmsc_driver [[$macro findITerm clk] getNet]] getInst]
    $gate setDoNotTouch 0
    switch -- $damage {
        ungated {
            set pin [$macro findITerm clk]
            $pin disconnect
            $pin connect [[$gate findITerm CLK] getNet]
        }
        late {
            set register [lindex [rmsc_source_registers $macro] 0]
            set pin [$gate findITerm CLK]
            $pin disconnect
            $pin connect [[$register findITerm CLK] getNet]
        }
        default {
            rmsc_fail "SRAM_CLOCK_DAMAGE is ungated or late, not $damage" {}
        }
    }
    puts "sram clocks: bad case '$damage' made on $victim"
}

foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set gates [expr {$gated ? [rmsc_sram_gates] : {}}]
set failures {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set registers [rmsc_source_registers $inst]
    set line [format "sram clocks: %-34s" $name]
    foreach scene {slow fast} {
        set ahead [expr {[rmsc_mean_arrival $registers $scene] - [rmsc_arrival [get_pins $name/clk] $scene]}]
        dict set advance $name $scene $ahead
        append line [format " %5.1f ps ahead at %s," $ahead $scene]
    }
    append line " of its [llength $registers] input registers"

    # Gate enable and read path at the slow corner
    if {[dict exists $gates $name]} {
        set gate [dict get $gates $name]
        set path [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -scene slow]
        append line [format ", gate enable setup slack %.1f ps" [expr {[get_property $path slack] * 1.0}]]
    }
    set path [find_timing_paths -through [get_pins $name/rd_out*] -path_delay max -scene slow]
    if {$path ne ""} {
        append line [format ", read setup slack %.1f ps" [expr {[get_property $path slack] * 1.0}]]
    }
    puts $line
    if {$gated && [dict get $advance $name fast] < $::env(SRAM_ADVANCE_MIN)} {
        lappend failures [format "%s is clocked %.1f ps ahead of its input registers at the fast corner, under %s ps" \
            $name [dict get $advance $name fast] $::env(SRAM_ADVANCE_MIN)]
    }
}

set holds [rmsc_hold_classes]
puts "sram clocks: [expr {[dict exists $holds {SRAM input}] ? [dict get $holds {SRAM input}] : 0}] hold buffers before SRAM input pins"

foreach failure $failures {
    puts "sram clocks: FAIL $failure"
}
if {[llength $failures]} {
    puts "SRAM CLOCKS FAIL"
    exit 1
}
puts "SRAM CLOCKS PASS"
