# ECO on the routed database: repair of the last setup and hold misses on sign-off's parasitics,
# then an incremental route of the nets that the repair touched
set ::clock_tree_built 1
source flow/common/open.tcl
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set block [ord::get_db_block]

# Sign-off's parasitics of this very layout, one file a corner. Parasitics older than the database
# belong to another layout, so the stage stops rather than repair against them.
set corners [expr {[info exists flow_corners] ? $flow_corners : [list $corner]}]
proc read_signoff_parasitics {corners} {
    foreach eco_corner $corners {
        set spef $::env(FLOW_ECO_SPEF)/$eco_corner.spef
        if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(FLOW_IN)]} {
            error "no parasitics of $::env(FLOW_IN) at $eco_corner: run sign-off's slack group on its DEF first ($spef)"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $eco_corner $spef
        } else {
            read_spef $spef
        }
    }
}
read_signoff_parasitics $corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# pins and places of every cell before the repair
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
    }
    return $cells
}

# the clock tree stage has spent the SLVT share
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

remove_fillers
global_route -start_incremental
set before [snapshot $block]

# The stages' constraints hold scan_en by case analysis, so only the route stage's hold repair has seen its
# tree, and no repair its slew, which sign-off limits all the same. It is freed for a repair of slew and
# load and of the hold that capture times, and held again after.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
    repair_design
    repair_timing -hold -hold_margin $hold_margin -few_cells
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_signoff_parasitics $corners
}

# the level's own repair of its routed clock tree, whose nets are routed again below
set clock_nets {}
# a clock net that a step rewires or moves: kept on the clock layers and routed again below
proc reroute_clock_net {name} {
    set_net_routing -layers [join $::clock_layers -] [get_nets $name]
    lappend ::clock_nets $name
}
if {[info exists ::env(FLOW_ECO_CLOCK)] && $::env(FLOW_ECO_CLOCK) ne ""} {
    source $::env(FLOW_ECO_CLOCK)
}

repair_timing -setup -hold -hold_margin $hold_margin -few_cells -skip_size_down

# the level's own clock changes that the repair is not to answer, one script after another
if {[info exists ::env(FLOW_ECO_LATE)]} {
    foreach script $::env(FLOW_ECO_LATE) {
        source $script
    }
}
detailed_placement
check_placement -verbose

# Every net at a cell that is new, moved, resized or rewired loses its wires, and is routed again
set after [snapshot $block]
set touched [dict create]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 3] { dict set touched $net 1 }
    }
}
foreach name $clock_nets { dict set touched $name 1 }
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, $rerouted nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt

set write_def 1
source flow/common/save.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extracted 1

# The repairs aim at a sign-off that counts crosstalk, which read this top 47 ps worse than sign-off's
# own timer does; the closing report reads as sign-off, by the settings that the build gives for it
if {[info exists ::env(FLOW_REPORT_HOOK)] && $::env(FLOW_REPORT_HOOK) ne ""} {
    source $::env(FLOW_REPORT_HOOK)
}
source flow/common/report_timing.tcl
