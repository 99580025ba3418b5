# Ahead of global routing: the banks kept whole through the legalizations after repair, then the
# decap

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] banks.tcl]
source [file join [file dirname [info script]] decap.tcl]

rmsc_bank_legalizer
rmsc_insert_decap
