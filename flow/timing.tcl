# Slack, limits and cell figures, as the stage hooks report them

# {worst tns count} of one side at one corner; worst is the least slack, also where all is met
proc rmsc_slack_summary {side scene} {
    sta::with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ![string match Group* $line]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    if {$worst eq ""} {
        rmsc_fail "no $side slack at $scene" [split $text "\n"]
    }
    sta::with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
            set tns [expr {$tns + $slack}]
            incr count
        }
    }
    list $worst $tns $count
}

# Placed cells without macros, taps, fill and decap, their area and the SLVT share
proc rmsc_cell_summary {} {
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [ord::microns_to_dbu 1]
    list $cells [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $slvt / $cells}]
}

proc rmsc_report_timing {file} {
    set out [open $file w]
    foreach scene {slow fast} {
        foreach side {max min} {
            lassign [rmsc_slack_summary $side $scene] worst tns count
            puts $out [format "%-4s %-4s worst slack %7.1f ps, total %9.1f ps over %d endpoints" \
                $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns $count]
        }
    }
    sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set broken [regexp -all -line {\(VIOLATED\)} $limits]
    puts $out "slew, capacitance and fanout limits: $broken pins over"
    lassign [rmsc_cell_summary] cells area slvt
    puts $out [format "placed cells %d (no taps, fill or decap), area %.1f um2, SLVT %.1f%%" $cells $area $slvt]
    close $out
    puts "timing figures in $file:"
    puts [string trimright [exec cat $file]]

    sta::redirect_file_append_begin $file
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
    puts $limits
    report_design_area
    sta::redirect_file_end
}
