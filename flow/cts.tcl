# Ahead of the clock tree

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]

# Clock wires as routed on M5
# The platform prices clock wires at 51 ohm/um, where M5 has 19, and the tree would come out
# deeper than it needs to be.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net
# The tree builder would balance the nine SRAMs as a macro tree of their own, apart from the
# registers that drive them. Their clock pins are left open here and hung on the register tree,
# ahead of their input registers, once it stands (cts_done.tcl).
set opened 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        rmsc_fail "[$inst getName] has no clock to take off" {}
    }
    $clock_pin disconnect
    incr opened
}
puts "clock tree: $opened SRAM clock pins taken off the clock net"

# A buffer at every output port that logic drives
# The scan chains are stitched after the ports got their buffers, so a chain's last register can
# drive its scan_out pin straight. Such a port gets a buffer beside the pin, kept by dont_touch
# so that later repair does not take it out again.
set added 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$port getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|INV|TIE|HB)} [$master getName]]} {
        continue
    }
    lassign [$port getFirstPinLocation] found x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name port_buffer -net_name port_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $buffer
    incr added
}
puts "ports: $added output ports given a buffer"
