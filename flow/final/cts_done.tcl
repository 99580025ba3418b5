# After the clock tree: chains in leaf net order, the base's steps, the root delay and the final's
# figures

source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. cts_done.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

rmsc_final_figures "the clock tree and its repair"
