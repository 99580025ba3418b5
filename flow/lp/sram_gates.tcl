# The SRAMs and the clock gate that drives each one's clock pin

proc rmsc_sram_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm clk]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} {
            rmsc_fail "[$inst getName] has an open clock pin" {}
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
            rmsc_fail "[$inst getName] is not driven by a clock gate of its own (net [$net getName])" {}
        }
        dict set gates [$inst getName] [$driver getName]
    }
    if {[dict size $gates] != 9} {
        rmsc_fail "found [dict size $gates] SRAMs on their own gates, not 9" [dict keys $gates]
    }
    return $gates
}
