# Liberty timing model of the routed block at one corner, and the block's own port paths beside it

# One corner a session
# With both corners loaded the fast model takes the slow corner's clock-to-output, which would hide
# hold misses at the top. VIEWS_LIBS holds the libraries of this corner alone.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The integration SDC has no set_driving_cell. A driver on the clock ports would be counted into
# every arc of the model, and the flow's own SDC names the slow library in those lines.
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

write_timing_model -library_name $name -cell_name rmsc $::env(VIEWS_DIR)/$name.lib
