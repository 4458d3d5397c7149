# Setup repair of the placed design at the slow corner, and the placed timing
source flow/common/open.tcl

# Registers placed by hand were fixed for placement; repair may size them now
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] &&
            ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
repair_timing -setup
source flow/common/vt_cap.tcl
limit_slvt $slvt_cap
detailed_placement
check_placement -verbose

set write_def 1
source flow/common/save.tcl
source flow/common/report_timing.tcl
