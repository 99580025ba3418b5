# Bank regions, then the region density budgets for global placement

source [file join [file dirname [info script]] .. checks.tcl]
uplevel #0 [list source [file join [file dirname [info script]] floorplan_budgets.tcl]]
source [file join [file dirname [info script]] banks.tcl]

if {$::env(BANK_REGION_SITES) > 0} {
    rmsc_make_bank_regions $::env(BANK_REGION_SITES) $::env(BANK_REGION_ROWS) $::env(BANK_REGION_CELLS)
}

# Budgets as in the base's hook, with the final revision's own where it has one
# The placer counts a cap over a fence as room lost to the fence, so where the banks are fenced a
# channel's cap covers only its centre between the two bank strips.
set halo $::floorplan(macro_halo)
set strip [expr {$::env(BANK_REGION_SITES) * 0.054}]
foreach region $::floorplan(regions) {
    lassign $region name budget placement_cap boxes
    foreach entry $::floorplan(region_budgets) {
        if {[lindex $entry 0] eq $name} {
            lassign $entry - budget placement_cap
        }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 + $halo}]
        if {$name eq "channels" && $strip > 0} {
            set x0 [expr {$x0 + $strip}]
            set x1 [expr {$x1 - $halo - $strip}]
        }
        if {$x1 > $x0} {
            create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {round($placement_cap * 100)}]
        }
    }
    puts "budget: $name capped at [expr {round($placement_cap * 100)}]% for a budget of [expr {round($budget * 100)}]%"
}
