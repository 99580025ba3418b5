# Region blockages off again before legalization

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "budget: $removed blockages removed"

source [file join [file dirname [info script]] scan_stitch.tcl]
