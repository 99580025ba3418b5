# Region density budgets for global placement
# Partial blockages cap the regions while the cells spread, the middle below its budget by the
# growth that timing repair brings later. The legalizer counts the taps under such a blockage as
# faults, so budgets_done.tcl removes them after global placement, and the floorplan check holds
# the placed densities.

source [file join [file dirname [info script]] checks.tcl]

# Each blockage starts past the halo of the macros on its west side, where there are no rows.
# With the middle's blockage over its whole box, the port buffering ahead of global placement
# found no buffer to insert.
set halo $::floorplan(macro_halo)

foreach region $::floorplan(regions) {
    lassign $region name budget placement_cap boxes
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        create_blockage -region [list [expr {$x0 + $halo}] $y0 $x1 $y1] \
            -max_density [expr {round($placement_cap * 100)}]
    }
    puts "budget: $name capped at [expr {round($placement_cap * 100)}]% for a budget of [expr {round($budget * 100)}]%"
}
