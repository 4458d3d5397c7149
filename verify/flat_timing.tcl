# Flat timing of one mode at one corner: the top's netlist with every tile's netlist and parasitics
# FLAT_LIBS, FLAT_NETLISTS, FLAT_DESIGN, FLAT_SPEF, FLAT_BLOCKS (instance pattern), FLAT_BLOCK_SPEF,
# FLAT_SDC, FLAT_MODE, FLAT_CORNER, FLAT_CLOCK_TREE
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)

foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $env(FLAT_DESIGN)

# parasitics of the level, then of each hardened block at its own place in the hierarchy
read_spef $env(FLAT_SPEF)
set blocks {}
if {$env(FLAT_BLOCKS) ne ""} {
    set blocks [lsort -dictionary [lmap cell [get_cells $env(FLAT_BLOCKS)] {get_full_name $cell}]]
    if {![llength $blocks]} {
        error "no instance matches $env(FLAT_BLOCKS)"
    }
    foreach block $blocks {
        read_spef -path $block $env(FLAT_BLOCK_SPEF)
    }
}
puts "FLAT BLOCKS [llength $blocks] $blocks"

# The port budgets follow the tree's mean arrival once the tree is built, as the flow reads them
set ::clock_tree_built $env(FLAT_CLOCK_TREE)
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# summary lines, each with its failing endpoints, worst first
set endpoint_cap 600
foreach {check side} {setup max hold min} {
    set wns [sta::format_time [sta::worst_slack_cmd $side] 2]
    set tns [sta::format_time [sta::total_negative_slack_cmd $side] 2]
    set failing [sta::endpoint_violation_count $side]
    puts "FLAT $mode $corner $check wns $wns tns $tns failing $failing"

    # An endpoint can end paths of several groups, so each pin is kept once with its worst slack. A group
    # that reaches the cap yields the cap's worth of pins alone, so a short list means a complete one.
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $endpoint_cap \
                      -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        if {$slack < 0 && (![dict exists $worst $pin] || $slack < [dict get $worst $pin])} {
            dict set worst $pin $slack
        }
    }
    set listed [lrange [lsort -real -stride 2 -index 1 $worst] 0 [expr {2 * $endpoint_cap - 1}]]
    foreach {pin slack} $listed {
        puts "FLAT $mode $corner $check endpoint $pin [format %.2f $slack]"
    }
    puts "FLAT $mode $corner $check endpoints [expr {[llength $listed] / 2}] of $failing cap $endpoint_cap"
}

# Hold across each block's edge: the scan path in and out of it, and its other pins
foreach block $blocks {
    set scan_in [get_pins $block/scan_in*]
    set scan_out [get_pins $block/scan_out*]
    set data_in [get_pins $block/* -filter "direction == input && name !~ scan_in* && name != clk"]
    set data_out [get_pins $block/* -filter "direction == output && name !~ scan_out*"]
    foreach label {scan_in scan_out data_in data_out} {
        set paths [find_timing_paths -path_delay min -through [set $label] -group_path_count 1]
        if {[llength $paths]} {
            set slack [format %.2f [get_property [lindex $paths 0] slack]]
        } else {
            set slack none
        }
        puts "FLAT $mode $corner block $block $label hold $slack"
    }
}

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

report_checks -path_delay max -digits 1 -fields {slew capacitance fanout}
report_checks -path_delay min -digits 1 -fields {slew capacitance fanout}
report_clock_latency -digits 1
puts "FLAT REPORT END"
