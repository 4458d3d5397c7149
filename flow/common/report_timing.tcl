# timing, area and flavour mix of a stage, at the slow corner with derates and uncertainty
set stage [file rootname [file tail $::env(FLOW_OUT)]]
if {![info exists extracted] || !$extracted} {
    estimate_parasitics -placement
}

set report $::env(FLOW_REPORTS)/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# summary
set block [ord::get_db_block]
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set summary [open $::env(FLOW_REPORTS)/${stage}_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary [format "cells %d (no taps): RVT %d, LVT %d, SLVT %d (%.1f%%, at most 28%%)" $cells \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $summary
report_design_area
puts [exec cat $::env(FLOW_REPORTS)/${stage}_summary.rpt]
