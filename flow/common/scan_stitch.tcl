# Scan stitch by location. The core is cut into as many upright stripes as there are chains, each
# with the same number of flops. A chain climbs the west half of its stripe row band by row band and
# comes back down the east half, so it starts and ends near its scan pins on the south edge. A
# lockup latch, open while the clock is low, holds the last flop's value for half a cycle at the
# exit, for hold into whatever the chain feeds outside the level.
source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops along a band-by-band path: rising bands run west to east, and the path turns at
# each band's end
proc snake {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {!$upward} { set row [expr {-$row}] }
        set turn [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $turn $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
set count [llength $flops]

set lockup_master [$db findMaster $lockup_latch]
set report [open $::env(FLOW_REPORTS)/6_scan_stitch.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                      [snake [lrange $stripe $half end] $band 0]]

    # scan input port to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # lockup latch on the last flop's clock, then the scan output port
    set tail [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    lassign [centre $tail] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    [$latch findITerm D] connect $previous

    # The RTL ties the scan outputs low: take the port off its constant and drive it from the latch
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
    [$latch findITerm Q] connect $out_net

    puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] [[lindex $order 0] getName] ... [$tail getName] scan_lockup_$chain scan_out\[$chain\]"
}
global_connect

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "flops %d, chain lengths %s, spread %.2f%%" $count $lengths [expr {100.0 * ($longest - $shortest) / $longest}]]
close $report

source flow/common/save.tcl
