# Ahead of detailed placement: repair buffers into their banks

source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] banks.tcl]

if {[[ord::get_db_block] findGroup bank_0] ne "NULL"} {
    puts "banks: [rmsc_grow_banks [rmsc_bank_reach]] cells from placement repair joined their bank's group"
}
