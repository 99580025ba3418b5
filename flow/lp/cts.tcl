# Ahead of the clock tree: the final's steps, with each SRAM kept on its own clock gate
#
# The base's step takes every SRAM clock pin off its net, for cts_done.tcl to hang it on the free
# tree. Here the pin stays on its gate's output and the gate's clock input comes off instead, so
# that the tree builder does not balance the gate as a sink. Each gate moves beside its SRAM's
# clock pin and takes the size that drives the pin within the view's transition limit.

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] sram_gates.tcl]

set block [ord::get_db_block]
set gates [rmsc_sram_gates]

source [file join [file dirname [info script]] .. final cts.tcl]

set unit [ord::microns_to_dbu 1]
dict for {macro_name gate_name} $gates {
    set macro [$block findInst $macro_name]
    set gate [$block findInst $gate_name]
    [$macro findITerm clk] connect [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    replace_cell $gate_name $::env(SRAM_CLOCK_GATE_CELL)

    lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
    set width [[$gate getMaster] getWidth]
    set macro_box [$macro getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $width - $unit : [$macro_box xMax] + $unit}]
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "sram gates: %s drives %s as %s from (%.2f, %.2f), its clock input off the tree" \
        $gate_name $macro_name $::env(SRAM_CLOCK_GATE_CELL) [expr {$x / double($unit)}] [expr {$pin_y / double($unit)}]]
}

# Clock gates that share an enable, merged by place
# Synthesis gives an enable one gate for every few registers, 1,764 gates for 228 enables, and
# every gate's clock pin and the free tree that reaches it toggle in each cycle. Gates of one
# enable and clock that stand in the same CLOCK_GATE_TILE um square become one, up to
# CLOCK_GATE_MERGE_LOADS registers, and the tree builder puts a tree below it.
proc rmsc_gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set tile [ord::microns_to_dbu $::env(CLOCK_GATE_TILE)]
set bins {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in [dict values $gates]} {
        continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$enable eq "NULL" || $clock eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins [list [$enable getName] [$clock getName] [expr {$x / $tile}] [expr {$y / $tile}]] $inst
}
set before 0
set after 0
dict for {key members} $bins {
    incr before [llength $members]
    set kept ""
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
        set loads [rmsc_gate_loads $gate]
        if {$kept eq "" || $count + [llength $loads] > $::env(CLOCK_GATE_MERGE_LOADS)} {
            set kept $gate
            set count [llength $loads]
            incr after
            continue
        }
        set net [[$kept findITerm GCLK] getNet]
        set old [[$gate findITerm GCLK] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $old
        incr count [llength $loads]
    }
}

# Each gate to the middle of its registers
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in [dict values $gates]} {
        continue
    }
    set loads [rmsc_gate_loads $inst]
    if {![llength $loads]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr moved
}
puts "clock gates: $before gates of shared enables merged into $after, $moved gates moved to their registers"

# A buffer at every input port that meets logic straight
# The chains are stitched to the scan inputs after the flow buffered its ports, and repair gave
# every scan input but scan_in[15] a buffer by chance. The sign-off wants one at each port.
set added 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || [$port getName] in {clk pclk}} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        continue
    }
    lassign [$port getFirstPinLocation] found x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name input_port_buffer -net_name input_port_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $buffer
    incr added
}
puts "ports: $added input ports given a buffer"

detailed_placement
puts "sram gates: [dict size $gates] SRAM clock pins on their own gates"
