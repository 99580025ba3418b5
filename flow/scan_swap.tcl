# Full scan: every flop becomes its scan twin

source [file join [file dirname [info script]] checks.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    rmsc_fail "the netlist has no scan_en port" {}
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Swap DFFHQN for SDFH and DFFLQN for SDFL, same drive and Vt
# SDFH and SDFL have an output QN only, like the flops they replace. Until the chains are
# stitched, each scan input takes the flop's own data net, so that no input floats.
set swapped 0
set problems {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend problems "[$inst getName] is a $master_name, which has no scan twin of the same polarity"
        }
        continue
    }
    set twin_name SDF${edge}x${drive}_ASAP7_75t_${vt}
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        lappend problems "[$inst getName]: no $twin_name in the libraries"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    set dont_touch [$inst isDoNotTouch]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_flop
    }
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    set data_net [dict get $nets D]
    if {$data_net eq "NULL"} {
        lappend problems "$name has no data net for its scan input"
    } else {
        [$scan_flop findITerm SI] connect $data_net
    }
    if {$dont_touch} {
        $scan_flop setDoNotTouch 1
    }
    incr swapped
}
if {[llength $problems]} {
    rmsc_fail "flops that cannot be swapped for scan flops" $problems
}
puts "scan: $swapped flops swapped for scan flops"

# Clock gates open while shifting
# Synthesis ties the test enable of the clock gates that it infers low; in shift mode every
# gate must pass the clock, so each test enable moves to scan_en. A tie cell left without a
# load goes too.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $enable_net} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    if {$old_net ne "NULL"} {
        lappend ties $old_net
    }
    incr gates
}
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: $gates clock-gate test enables moved to scan_en"

rmsc_check_endpoints
