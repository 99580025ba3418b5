# The abstract as the open layout tool reads it: size, pin shapes and obstructions in database units

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster rmsc]
if {$master eq "NULL"} {
    puts "READBACK FAILED: no macro rmsc in $::env(VIEWS_LEF)"
    exit 1
}

set out [open $::env(VIEWS_READBACK) w]
puts $out "units [[[ord::get_db] getTech] getDbUnitsPerMicron]"
puts $out "size [$master getWidth] [$master getHeight]"
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts $out [join [list pin [$term getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}
foreach box [$master getObstructions] {
    puts $out [join [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
close $out
puts "readback: [llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions"
