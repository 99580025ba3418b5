# Reads the timing models of rmsc as a top would, one corner each, and reports their port arcs

define_corners ss tt ff
read_liberty -corner ss $::env(VIEWS_SS_LIB)
read_liberty -corner tt $::env(VIEWS_TT_LIB)
read_liberty -corner ff $::env(VIEWS_FF_LIB)

# A top around the block with the ports under test
set netlist [file join $::env(VIEWS_DIR) views_liberty.v]
set out [open $netlist w]
puts $out {module views_liberty (clk, pclk, s_axis_tdata, m_axis_tready, m_axis_tdata, pdaf_data,
    apb_pwdata, apb_prdata);
  input clk, pclk, m_axis_tready;
  input [31:0] s_axis_tdata, apb_pwdata;
  output [31:0] m_axis_tdata, pdaf_data, apb_prdata;
  rmsc u_rmsc (.clk(clk), .pclk(pclk), .s_axis_tdata(s_axis_tdata), .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata), .pdaf_data(pdaf_data), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata));
endmodule}
close $out
read_verilog $netlist
link_design views_liberty

# Zero port delays, so that each slack reads as the model's own arc
# The clocks are propagated as at a top after its tree. With ideal clocks the timer takes the
# model's clock tree delay out of every arc. The loads and the ideal input edges are those of the
# block's own report beside it.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {s_axis_tdata[*] m_axis_tready}]
set_input_delay 0 -clock pclk [get_ports {apb_pwdata[*]}]
set_output_delay 0 -clock clk [get_ports {m_axis_tdata[*] pdaf_data[*]}]
set_output_delay 0 -clock pclk [get_ports {apb_prdata[*]}]
set_input_transition 0 [all_inputs]
set_load 5 [all_outputs]

# s_axis_tdata[6] has the least hold slack of the pixel inputs in the routed block, at the fast
# corner. It gets the edge that the BUFx4 driver of the block's constraints gives there.
set_input_transition 33.5 [get_ports {s_axis_tdata[6]}]

proc slack_of {scene delay point port} {
    set ends [find_timing_paths $point [get_ports $port] -path_delay $delay -scenes $scene]
    if {[llength $ends] == 0} {
        puts "LIBERTY CHECK FAILED: no $delay path $point $port at $scene"
        exit 1
    }
    get_property [lindex $ends 0] slack
}

set report [open [file join $::env(VIEWS_DIR) views_liberty.rpt] w]
set figures {}
set summary {}
foreach scene {ss tt ff} {
    foreach {label delay point port period} {
        "clk to m_axis_tdata[0], latest" max -to m_axis_tdata[0] 943
        "clk to m_axis_tdata[0], earliest" min -to m_axis_tdata[0] 0
        "clk to pdaf_data[0], latest" max -to pdaf_data[0] 943
        "pclk to apb_prdata[0], latest" max -to apb_prdata[0] 5000
        "s_axis_tdata[0] setup to clk" max -from s_axis_tdata[0] 943
        "s_axis_tdata[0] hold to clk" min -from s_axis_tdata[0] 0
        "s_axis_tdata[6] hold to clk, 33.5 ps edge" min -from s_axis_tdata[6] 0
        "m_axis_tready setup to clk" max -from m_axis_tready 943
        "apb_pwdata[0] setup to pclk" max -from apb_pwdata[0] 5000
    } {
        set slack [slack_of $scene $delay $point $port]
        # Against zero port delays, a setup slack is the period less the arc, a hold slack the arc
        # itself for an output and its negative for an input.
        if {$delay eq "max"} {
            set value [expr {$period - $slack}]
        } elseif {$point eq "-to"} {
            set value $slack
        } else {
            set value [expr {-$slack}]
        }
        dict set figures $scene $label $value
        lappend summary [format "%-3s %-40s %8.1f ps" $scene $label $value]
        puts $report [lindex $summary end]
    }
}
puts $report ""
foreach scene {ss tt ff} {
    foreach {point port} {-to m_axis_tdata[0] -from s_axis_tdata[0]} {
        foreach delay {max min} {
            sta::redirect_string_begin
            report_checks $point [get_ports $port] -path_delay $delay -scenes $scene -fields {slew cap} -digits 2
            puts $report [sta::redirect_string_end]
        }
    }
}
close $report

# Least period of clk in each model
foreach scene {ss tt ff} {
    sta::redirect_string_begin
    report_check_types -min_period -verbose -scenes $scene
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+min period} $text -> period]} {
        puts "LIBERTY CHECK FAILED: no least period of clk at $scene"
        exit 1
    }
    dict set figures $scene "clk least period" [expr {abs($period)}]
    lappend summary [format "%-3s %-40s %8.1f ps" $scene "clk least period" [expr {abs($period)}]]
}
puts [join $summary "\n"]

# The fast model must be faster than the slow one. A fast model written beside the slow corner
# carries slow figures and hides hold misses at the top. Written so here, it kept the slow least
# period of clk.
set slow [dict get $figures ss "clk to m_axis_tdata\[0\], earliest"]
set fast [dict get $figures ff "clk to m_axis_tdata\[0\], latest"]
if {!($fast < $slow)} {
    puts "LIBERTY CHECK FAILED: the fast model's latest clk to m_axis_tdata\[0\] ($fast ps) is not below the slow model's earliest ($slow ps)"
    exit 1
}
set slow_period [dict get $figures ss "clk least period"]
set fast_period [dict get $figures ff "clk least period"]
if {!($fast_period < $slow_period)} {
    puts "LIBERTY CHECK FAILED: the fast model's least period of clk ($fast_period ps) is not below the slow model's ($slow_period ps)"
    exit 1
}

# The typical model lies between the two, on the latest output and on the least period.
set typical [dict get $figures tt "clk to m_axis_tdata\[0\], latest"]
set slow_latest [dict get $figures ss "clk to m_axis_tdata\[0\], latest"]
if {!($fast < $typical && $typical < $slow_latest)} {
    puts "LIBERTY CHECK FAILED: the typical model's latest clk to m_axis_tdata\[0\] ($typical ps) is not between the fast model's ($fast ps) and the slow model's ($slow_latest ps)"
    exit 1
}
set typical_period [dict get $figures tt "clk least period"]
if {!($fast_period < $typical_period && $typical_period < $slow_period)} {
    puts "LIBERTY CHECK FAILED: the typical model's least period of clk ($typical_period ps) is not between the fast model's ($fast_period ps) and the slow model's ($slow_period ps)"
    exit 1
}
puts [format "LIBERTY CHECK PASSED: three models read, latest clk to m_axis_tdata\[0\] %.1f, %.1f and %.1f ps at FF, TT and SS, fast latest below slow earliest (%.1f ps), least period %.1f, %.1f and %.1f ps" $fast $typical $slow_latest $slow $fast_period $typical_period $slow_period]
