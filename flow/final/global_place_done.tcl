# After global placement: the spare cells, then the base's steps

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] .. budgets_done.tcl]
