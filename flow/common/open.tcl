# libraries, design and constraints of one stage
source flow/$::env(FLOW_LEVEL)/settings.tcl

# all the level's corners, or the one that FLOW_CORNER names
if {[info exists flow_corners] && ![info exists ::env(FLOW_CORNER)]} {
    define_corners {*}$flow_corners
    foreach flow_corner $flow_corners {
        foreach lib [corner_libs $flow_corner] {
            read_liberty -corner $flow_corner $lib
        }
    }
} else {
    foreach lib [concat $lib_files $macro_libs] {
        read_liberty $lib
    }
}

if {[string match *.odb $::env(FLOW_IN)]} {
    read_db $::env(FLOW_IN)
} else {
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    read_verilog $::env(FLOW_IN)
    link_design $design
}

# Behind the clock tree the port budgets count from its mean arrival at the registers
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[info exists power_layer_resistance]} {
    foreach {layer resistance} $power_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
set_dont_use $dont_use
# routing layers, once the floorplan has tracks
proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_layers
}

# settings of the place-and-route tool itself, where the build gives them
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
