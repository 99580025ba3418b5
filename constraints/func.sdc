# Gigue-RMSC functional mode, in ps and fF (shift.sdc differs only in periods, scan_en and scan port delays)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Once the tree is built, both clocks are timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan off
# scan_en is low in function: every scan flop takes its data input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cells' derate.
foreach macro {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the registers' mean clock arrival, which is the clock edge itself before the tree.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Pixel input
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_arrival -max 380 $pixel_inputs
set_input_delay {*}$core_arrival -min 0 $pixel_inputs
set_output_delay {*}$core_arrival -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# Bayer output
set bayer_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_arrival -max 470 $bayer_outputs
set_output_delay {*}$core_arrival -min 0 $bayer_outputs
set_input_delay {*}$core_arrival -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]

# Phase-detect tap
set tap_outputs [get_ports {pdaf_valid pdaf_data[*]}]
set_output_delay {*}$core_arrival -max 330 $tap_outputs
set_output_delay {*}$core_arrival -min 0 $tap_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_arrival -max 2250 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2250 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan ports
# Each chain stays in one clock domain: the last two chains hold the pclk flops and the others the clk flops,
# so each scan port is timed against the clock of its own chain. Nothing outside samples them in function,
# and a token delay of 100 ps keeps them timed.
set pclk_chains {14 15}
for {set chain 0} {$chain < 16} {incr chain} {
    set outside [expr {$chain in $pclk_chains ? $apb_arrival : $core_arrival}]
    set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
# rst_n is asynchronous and reaches only its own two-flop synchronizer: bound its wire to one clk period,
# so that the synchronizer sees an edge within a cycle of its arrival at the pin.
# The zero input delay gives the pin an arrival, so that the bound below is timed at all.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# An asynchronous edge has no hold relation to clk; the synchronizer absorbs it.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only its own two-flop synchronizer: bound its wire to one pclk period.
# As for rst_n, the zero input delay gives the pin an arrival.
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# An asynchronous edge has no hold relation to pclk; the synchronizer absorbs it.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every signal between them enters a two-flop synchronizer, or is a word held
# still while a synchronized handshake selects it. Bound each such path to one clk period, which is less than
# the two synchronizer cycles that pass before a held word is captured.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no fixed phase to check against; the schemes above make it harmless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk, for the acknowledges, fetch_due and the committed copy.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# Hold from pclk to clk has no fixed phase either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
