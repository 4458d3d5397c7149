# timing-driven placement, port buffers, repair and legal placement
source flow/common/open.tcl

# A buffer at every port that switches. Case analysis hides scan_en and scan_mode from
# buffer_ports, so theirs go in by hand; repair then builds the scan enable's tree.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
foreach port {scan_en scan_mode} {
    set net [get_nets -of_objects [get_ports $port]]
    insert_buffer -buffer_cell $buffer_cell -net [get_name $net] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

set write_def 1
source flow/common/save.tcl
source flow/common/report_timing.tcl
