# Ahead of the clock tree: the base's steps, and the banks kept whole through legalization

source [file join [file dirname [info script]] .. cts.tcl]
source [file join [file dirname [info script]] banks.tcl]

if {$::env(BANK_REGION_KEEP)} {
    rmsc_bank_legalizer
} else {
    puts "banks: [rmsc_release_banks] bank regions released after placement"
}
