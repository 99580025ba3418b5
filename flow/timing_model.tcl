# Timing views of the routed block: the constraints of one mode, or the Liberty model of one corner

# Constraints of a mode
# The mode's SDC is read after the tree on the routed parasitics, so that its port budgets count
# from the register nearest the mean clock arrival, and written out resolved. Both corners are
# loaded as in the flow, since that register is chosen over both.
if {[info exists ::env(VIEWS_MODE_SDC)]} {
    define_corners slow fast
    foreach lib $::env(VIEWS_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(VIEWS_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::env(VIEWS_ODB)
    read_spef -corner slow $::env(VIEWS_SPEF)
    read_spef -corner fast $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODE_SDC)
    write_sdc $::env(VIEWS_MODE_OUT)
    exit
}

# One corner a session
# With both corners loaded the fast model kept the slow corner's least period of each clock.
# VIEWS_LIBS holds the libraries of this corner alone.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The integration SDC has no set_driving_cell. A driver on the clock ports would be counted into
# every arc of the model, and the constraints name the slow library in those lines.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Port paths of the block itself
set name $::env(VIEWS_NAME)
set report $::env(VIEWS_BLOCK_REPORT)
set ports {
    {-from s_axis_tdata[0]}
    {-from s_axis_tdata[16]}
    {-to m_axis_tdata[0]}
    {-to m_axis_tdata[16]}
    {-from m_axis_tready}
    {-to pdaf_data[0]}
    {-from apb_pwdata[0]}
    {-to apb_prdata[0]}
}
sta::redirect_file_begin $report
report_tns -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
foreach point $ports {
    lassign $point direction port
    foreach delay {max min} {
        report_checks $direction [get_ports $port] -path_delay $delay -format full_clock_expanded \
            -fields {slew cap} -digits 2
    }
}
sta::redirect_file_end

# The cell keeps the design's name in every revision, since the top instantiates rmsc.
write_timing_model -library_name $name -cell_name rmsc $::env(VIEWS_DIR)/$name.lib
