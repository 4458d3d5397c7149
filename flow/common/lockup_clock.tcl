# The tree builder puts the lockup latches on leaves of their own, about 10 ps ahead of the flops.
# Each goes back onto the leaf of the flop that feeds it, which is the clock it locks up to.
proc lockup_latches_to_leaves {} {
    set latches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend latches $inst
        }
    }
    set moved 0
    set left {}
    foreach inst $latches {
        # back from D through buffers and inverters to the flop
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        for {set step 0} {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] && $step < 8} {incr step} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} continue
        set flop_clock [[$driver getInst] findITerm CLK]
        if {$flop_clock eq "NULL"} continue
        set leaf [$flop_clock getNet]
        set latch_clock [$inst findITerm CLK]
        set old [$latch_clock getNet]
        if {$leaf ne $old} {
            $latch_clock disconnect
            $latch_clock connect $leaf
            lappend left $old
            incr moved
        }
    }

    # leaves that drive nothing any more go, with their buffers
    foreach net [lsort -unique $left] {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set buffer [[$net getFirstOutput] getInst]
            odb::dbNet_destroy $net
            odb::dbInst_destroy $buffer
        }
    }
    puts "lockup latches moved onto their flops' leaves: $moved of [llength $latches]"
}
