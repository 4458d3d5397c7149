# Clock tree of a finished level in one mode at one corner: CLOCK_LIBS, CLOCK_NETLISTS, CLOCK_DESIGN,
# CLOCK_SPEF, CLOCK_SDC, CLOCK_MODE, CLOCK_CORNER, and for the top read flat CLOCK_BLOCKS (instance
# pattern) with CLOCK_BLOCK_SPEF
set mode $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)

foreach lib $env(CLOCK_LIBS) {
    read_liberty $lib
}
foreach netlist $env(CLOCK_NETLISTS) {
    read_verilog $netlist
}
link_design $env(CLOCK_DESIGN)
read_spef $env(CLOCK_SPEF)
set blocks {}
if {[info exists env(CLOCK_BLOCKS)] && $env(CLOCK_BLOCKS) ne ""} {
    set blocks [lsort -dictionary [lmap cell [get_cells $env(CLOCK_BLOCKS)] {get_full_name $cell}]]
    if {![llength $blocks]} {
        error "no instance matches $env(CLOCK_BLOCKS)"
    }
    foreach block $blocks {
        read_spef -path $block $env(CLOCK_BLOCK_SPEF)
    }
}
puts "CLOCK SESSION $env(CLOCK_DESIGN) $mode $corner blocks [llength $blocks]"

set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
report_clock_skew -digits 1

# slew at every leaf pin on a net of the clock network: buffer, gate and mux pins and the clock pins of
# registers, latches and macros
set seen [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set slew [get_property $pin slew_max]
        puts "CLOCK SLEW $name [format %.2f $slew]"
    }
}
puts "CLOCK SLEW PINS [dict size $seen]"

# Paths between registers that exchange data, by class, each class timed in its own mode: at the top
# those across the tiles' edges, at the stream ports and to and from the registers on the AXI clock, in
# the tile those between its own registers. Scan inputs and enables, and the lockup latches, which only
# the shift passes through, belong to the scan classes alone.
proc functional_pins {pins} {
    lmap pin $pins {
        if {[get_property $pin lib_pin_name] in {SI SE} || [string match *scan_lockup_* [get_full_name $pin]]} {
            continue
        }
        set pin
    }
}
proc scan_pins {pins} {
    lmap pin $pins {expr {[get_property $pin lib_pin_name] eq "SI" ? $pin : [continue]}}
}

set classes {}
if {[llength $blocks]} {
    set stream_in [get_ports {cand_data[*] cand_valid cand_sop cand_eop}]
    set stream_out [get_ports {surv_data[*] surv_valid surv_sop surv_eop}]
    set data_pins [functional_pins [all_registers -data_pins]]
    set axi_data_pins [functional_pins [all_registers -clock axi_clk -data_pins]]
    lappend classes \
        chain_links func [list -through [get_pins {u_tile_*/chain_in_* u_tile_*/chain_out_*}]] \
        refit_bus func [list -through [get_pins u_tile_*/refit_rec_*]] \
        control_bus func [list -through [get_pins u_tile_*/ctrl_*]] \
        scan_edges shift [list -through [get_pins {u_tile_*/scan_in* u_tile_*/scan_out*}]] \
        candidate_ports func [list -from $stream_in] \
        candidate_ports func [list -to [get_ports cand_credit]] \
        survivor_ports func [list -from [get_ports surv_credit]] \
        survivor_ports func [list -to $stream_out] \
        axi_registers func [list -from [all_registers -clock axi_clk -clock_pins] -to $data_pins] \
        axi_registers func [list -from [all_registers -clock_pins] -to $axi_data_pins]
} else {
    lappend classes \
        registers func [list -from [all_registers -clock_pins] -to [functional_pins [all_registers -data_pins]]] \
        scan_chains shift [list -from [all_registers -clock_pins] -to [scan_pins [all_registers -data_pins]]]
}

# Clock latency of the register that launches a path, at its active edge: the latest edge at its clock
# pin that comes before the data leaves it. An input port counts from the register that the SDC takes
# for the mean clock arrival, as its budget does.
set scale 1e12
proc launch_latency {path side} {
    global scale reference
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        if {![info exists reference]} {
            set found [at_mean_arrival clk]
            set at [lsearch $found -reference_pin]
            if {$at < 0} {
                error "no reference pin for the port budgets"
            }
            set reference [lindex $found [expr {$at + 1}]]
        }
        return [list "[get_full_name $start]@[get_full_name $reference]" [get_property $reference arrival_${side}_rise]]
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "[get_full_name $start]: [llength $clock_pins] clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set leaves [expr {[sta::Path_arrival [sta::Path_start_path [sta::PathEnd_path $path]]] * $scale}]
    lassign [[sta::PathEnd_source_clk $path] waveform] rise fall
    set latency ""
    set latest ""
    foreach edge {rise fall} edge_time [list [expr {$rise * $scale}] [expr {$fall * $scale}]] {
        set at [get_property $clock_pin arrival_${side}_${edge}]
        if {$at ne "" && $at <= $leaves && ($latest eq "" || $at > $latest)} {
            set latest $at
            set latency [expr {$at - $edge_time}]
        }
    }
    if {$latency eq ""} {
        error "[get_full_name $clock_pin]: no clock edge ahead of the data at [get_full_name $start]"
    }
    list [get_full_name $clock_pin] $latency
}

# One line a path: class, check, endpoint, launch and capture clock pins and latencies, CRPR and slack,
# in ps. An output port's capture is the register that its budget counts from.
set most_paths 200000
foreach {class class_mode arguments} $classes {
    if {$class_mode ne $mode} {
        continue
    }
    if {![llength [lindex $arguments 1]]} {
        error "class $class: nothing matches [lindex $arguments 0]"
    }
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count $most_paths -endpoint_path_count 1]
        if {[llength $paths] >= $most_paths} {
            error "class $class: $most_paths paths or more, some left out"
        }
        foreach path $paths {
            lassign [launch_latency $path $side] launch launch_at
            set target [sta::PathEnd_target_clk_path $path]
            set capture [get_full_name [sta::Path_pin $target]]
            set end [get_property $path endpoint]
            if {[get_property $end is_port]} {
                set capture "[get_full_name $end]@$capture"
            }
            set capture_at [expr {[sta::PathEnd_target_clk_delay $path] * $scale}]
            set crpr [expr {[sta::PathEnd_check_crpr $path] * $scale}]
            puts [format "CLOCK PATH %s %s %s %s %s %.2f %.2f %.2f %.2f" $class $check [get_full_name $end] $launch $capture \
                $launch_at $capture_at $crpr [get_property $path slack]]
        }
        puts "CLOCK PATHS $class $check [llength $paths]"
    }
}
puts "CLOCK REPORT END"
