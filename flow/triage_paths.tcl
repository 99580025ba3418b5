# Many-path setup and hold reports of a routed layout per corner, for scripts/timing_triage.py
# Environment: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, CORNERS and each corner's <CORNER>_LIB_FILES as
# in the flow, DEF (or ODB), SDC, each corner's <CORNER>_SPEF, MODE (names the files) and OUT_DIR.

set_thread_count 4

# Libraries and layout
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
}

# Constraints through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Clock gates under the mode's constants
# Where the test enable is tied high (scan_en in shift), the timer takes the conditional arc of the
# kit's clock gate view, which holds only the falling clock edge. The flops behind every such gate
# then launch nothing and the reports would miss them without a word, so the run stops instead.
sta::with_output_to_variable disabled {report_disabled_edges}
set blocked [regexp -all -line {^\S+ CLK GCLK constant} $disabled]
if {$blocked} {
    puts "triage: $blocked clock gates pass no rising clock edge in mode $::env(MODE); no reports written"
    exit 1
}

# Parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# Reports
# Each clock's group is reported down to 5% of its own period. A last pass over every group at the
# smallest of these margins brings in the max_delay bounds and any other group, so the clock groups
# appear twice, and the triage script keeps one copy of each path.
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set margins {}
foreach clock [all_clocks] {
    dict set margins [get_name $clock] [expr {round(0.05 * [get_property $clock period])}]
}
set smallest [tcl::mathfunc::min {*}[dict values $margins]]
set passes {}
dict for {group margin} $margins {
    lappend passes [list -path_group $group -slack_max $margin] $group
}
lappend passes [list -slack_max $smallest] "every group"
file mkdir $::env(OUT_DIR)

foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
        set file $::env(OUT_DIR)/$::env(MODE)_${corner}_$check.rpt
        close [open $file w]
        foreach {options label} $passes {
            set arguments [list -path_delay $side -scenes $corner -group_path_count $count {*}$options]
            set found [llength [find_timing_paths {*}$arguments]]
            puts "triage: $corner $check, $label: $found paths"
            # A pass that fills its count may have left paths out, so the reader is told to raise it.
            if {$found >= $count} {
                puts "triage: $corner $check, $label reached PATH_COUNT ($count); paths beyond it are not reported"
            }
            report_checks {*}$arguments -format full >> $file
        }
    }
}
