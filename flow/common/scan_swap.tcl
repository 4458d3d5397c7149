# Scan flops: each DFFHQN becomes the SDFH of the same drive and flavour. The scan input is left
# open for the stitch after global placement, and every scan enable joins the scan_en port.
source flow/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $::env(FLOW_REPORTS)/4_scan_swap.rpt w]
puts $report "scan flops swapped in: $swapped"
close $report
puts "scan flops swapped in: $swapped"

source flow/common/save.tcl
