# Setup repair of the placed top at the slow corner, and the placed timing
source flow/common/open.tcl

# The boundary's registers were fixed for placement; repair may size them now
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] &&
            ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

set write_def 1
source flow/common/save.tcl
source flow/common/report_timing.tcl
