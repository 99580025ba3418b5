# Power grid: M1 and M2 rails, M5 and M6 mesh, M7 and M8 straps, supply pins on M8

source [file join [file dirname [info script]] checks.tcl]

set grid {}
foreach row $::floorplan(grid) {
    dict set grid [lindex $row 0] [lrange $row 1 end]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh
# The M8 straps are the block's supply pins, so that the ISP top can drop its mesh onto them.
define_pdn_grid -name core -voltage_domains CORE -pins M8
foreach layer {M1 M2} {
    lassign [dict get $grid $layer] width
    add_pdn_stripe -grid core -layer $layer -width $width -followpins
}
foreach layer {M5 M6 M7 M8} {
    lassign [dict get $grid $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart, under the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# SRAMs: M5 onto their M4 supply stripes
set halo $::floorplan(macro_halo)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 MY MX R180} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
