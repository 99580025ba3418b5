# Synthesis of rmsc at the ASAP7 slow corner
# Words: output folder, GRAD_TERMS (empty for the RTL's default), threads, SDC file, then the RTL files.

lassign $argv out_dir grad_terms threads sdc_file
set sources [lrange $argv 4 end]
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries: LVT first, since the first file gives the units, then the SLVT logic, then the SRAM views.
# Sequential cells come from LVT alone.
set libraries {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [glob $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries [glob $nldm/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*]
}
lappend libraries $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib
foreach library $libraries {
    read_liberty $library
}

# The equivalence check reads the same libraries.
set listing [open $out_dir/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

# Flops only where the layout can swap in a scan twin (DFFHQN to SDFH, DFFLQN to SDFL).
# DFFHQx4, DFFLQx4 and the set-reset flop have none, and no latch is wanted.
# Scan flops themselves come in at the floorplan, and the weak xp cells are barred as on the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# Design
if {$grad_terms ne ""} {
    read_rtl -parameter GRAD_TERMS=$grad_terms
}
read_rtl -top rmsc {*}$sources

# Registers keep their names and polarity, so that equivalence and the sign-off's RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay as written, also one that is always enabled.
set clock_gates [get_cells -hierarchical * -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Register enables become the kit's clock gates. Their test enables come out tied low and are
# moved to scan_en after the floorplan, with the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_L

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out_dir/electrical.txt
write_netlist $out_dir/rmsc.v
