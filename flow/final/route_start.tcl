# Ahead of global routing: the banks kept whole through the legalizations after repair

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] banks.tcl]

rmsc_bank_legalizer
