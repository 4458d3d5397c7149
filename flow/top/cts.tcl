# dr_top clock tree: registers, tiles and SRAMs balanced on one clk tree from the south centre
source flow/common/open.tcl
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# SRAMs
# The tree builder would put the SRAMs on one macro tree with the tiles, clocked well before the
# registers that feed them. Their clock pins come off the tree here and go onto its register leaves after.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# AXI clock gate
# The registers behind the gate get a tree of their own first, in large clusters so that it stays short.
set axi_gate [$block findInst u_axi_clock_gate.u_cell]
set axi_net [[$axi_gate findITerm GCLK] getNet]
clock_tree_synthesis -clk_nets [list [$axi_net getName]] -max_slew $clock_max_slew -max_skew $clock_tree_skew \
    -buf_list $clock_buffers -sink_clustering_size 64 -sink_clustering_max_diameter $axi_cluster_diameter

# clk and tck. Tiles count with the latency of their own tree, from the max_clock_tree_path of their
# views. The builder takes the AXI gate for a plain sink here, and it is moved up the tree below.
set clock_port_net [[$block findBTerm clk] getNet]
set tap_clock_net [[$block findBTerm jtag_tck] getNet]
clock_tree_synthesis -clk_nets [list [$clock_port_net getName] [$tap_clock_net getName]] \
    -max_slew $clock_max_slew -max_skew $clock_tree_skew -buf_list $clock_buffers
source flow/common/lockup_clock.tcl
lockup_latches_to_leaves

# A lockup latch sits by its tile's scan_in pin, up to 150 um from the leaf of the flop that feeds it,
# and that branch alone slewed to 80 ps. Such a branch gets a buffer every 40 um, set from the latch back.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set from [[[$clock getNet] getFirstOutput] getBBox]
    set to [$clock getBBox]
    set from_x [expr {([$from xMin] + [$from xMax]) / 2.0 / $dbu}]
    set from_y [expr {([$from yMin] + [$from yMax]) / 2.0 / $dbu}]
    set to_x [expr {([$to xMin] + [$to xMax]) / 2.0 / $dbu}]
    set to_y [expr {([$to yMin] + [$to yMax]) / 2.0 / $dbu}]
    set stages [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $lockup_branch_length)}]
    set load [get_pins [$inst getName]/CLK]
    for {set stage $stages} {$stage > 0} {incr stage -1} {
        set share [expr {double($stage) / ($stages + 1)}]
        set buffer [insert_buffer -buffer_cell $lockup_clock_buffer -load_pins $load \
            -location [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]] \
            -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
        set load [get_pins [get_full_name $buffer]/A]
        incr buffered
    }
}
puts "lockup latches given a branch buffer: $buffered"

# the constraints against the tree, for its mean arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net of the clk tree whose driver switches nearest to a time, among the drivers within a reach of a
# point
proc nearest_in_time {x y target reach} {
    set best ""
    set best_error inf
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre [$driver getBBox]] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no clock net within [ord::dbu_to_microns $reach] um of [ord::dbu_to_microns $x], [ord::dbu_to_microns $y]"
    }
    return $best
}

# Hangs a clock pin on the tree net that switches nearest to a time
proc hang_on_tree {iterm target reach} {
    lassign [centre [$iterm getBBox]] x y
    set best [nearest_in_time $x $y $target $reach]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best

    # a buffer that drove this pin alone goes with its net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set buffer [[$old getFirstOutput] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            odb::dbNet_destroy $old
            odb::dbInst_destroy $buffer
        }
    }
    estimate_parasitics -placement
    return $best
}

# Hangs a clock pin on the tree through a buffer of its own, which stands beside the driver of the chosen
# net, so that neither the pin's load nor its wire weighs on the tree. The buffer's delay is guessed first
# and then taken as found.
proc hang_through_buffer {iterm target reach} {
    set block [ord::get_db_block]
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] ${name}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $clock_net
    [$buffer findITerm Y] connect $clock_net
    global_connect
    lassign [centre [$iterm getBBox]] x y
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set delay 25.0
    for {set round 0} {$round < 2} {incr round} {
        set best [nearest_in_time $x $y [expr {$target - $delay}] $reach]
        lassign [centre [[$best getFirstOutput] getBBox]] driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $best
        estimate_parasitics -placement
        set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    return $best
}

# The gate's clock is moved up the tree so that its registers come near the mean of clk, but no earlier
# than the enable's half cycle allows (axi_gate_lead before the mean)
set mean [mean_clock_arrival clk SS]
set gate_clock [get_pins u_axi_clock_gate.u_cell/CLK]
set subtree [expr {[mean_clock_arrival axi_clk SS] - [get_property $gate_clock arrival_max_rise]}]
set target [expr {max($mean - $subtree, $mean - $axi_gate_lead)}]
set net [hang_through_buffer [$axi_gate findITerm CLK] $target [expr {round(100 * [$block getDbUnitsPerMicron])}]]
puts [format "AXI clock gate on %s: clk mean %.1f ps, gate subtree %.1f ps, gate clock %.1f ps, axi_clk mean %.1f ps" \
    [$net getName] $mean $subtree [get_property $gate_clock arrival_max_rise] [mean_clock_arrival axi_clk SS]]

# Tiles
# Each tile's clock pin is moved to the net that reaches it at the mean less the tile's own insertion, the
# middle of the early and late clock tree paths of its view at a 20 ps edge
proc view_insertion {lib} {
    set text [read [set file [open $lib]]]
    close $file
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        set from [string first "values(\"" $text $at]
        if {$at < 0 || $from < 0} {
            error "$lib has no $kind"
        }
        set values [string range $text [expr {$from + 8}] [expr {[string first "\"" $text [expr {$from + 8}]] - 1}]]
        lappend paths [lindex [split $values ,] 3]
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}
set insertion [view_insertion $tile_views/dr_tile_SS.lib]
set reach [expr {round(80 * [$block getDbUnitsPerMicron])}]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dr_tile"} {
        lappend tiles $inst
    }
}
foreach inst $tiles {
    set net [hang_on_tree [$inst findITerm clk] [expr {$mean - $insertion}] $reach]
    puts [format "%s clock on %s, %.1f ps, its registers about %.1f ps (clk mean %.1f ps)" [$inst getName] [$net getName] \
        [get_property [get_pins [$inst getName]/clk] arrival_max_rise] \
        [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $insertion}] $mean]
}

# SRAMs back on the register tree, each through a buffer of its own, so that its 25 fF stay off the tree
set reach [expr {round(30 * [$block getDbUnitsPerMicron])}]
foreach item $srams {
    lassign $item sram old_net
    set net [hang_through_buffer [$sram findITerm clk] $mean $reach]
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    puts [format "%s clock on %s through a buffer, %.1f ps (clk mean %.1f ps)" [$sram getName] [$net getName] \
        [get_property [get_pins [$sram getName]/clk] arrival_max_rise] $mean]
}

# Stream port registers
# Sign-off holds the registers at the streams' ports within 30 ps of the mean of clk, and the tree tends to
# clock those in the strips early. A leaf that clocks them early gets one buffer more behind its driver.
set mean [mean_clock_arrival clk SS]
set port_leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_cand_in\.(port_|cand_credit)|u_surv_out\.(surv_|credit_in))} [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict lappend port_leaves [[$clock getNet] getName] [get_pins [$inst getName]/CLK]
}
proc arrivals {pins} {
    lmap pin $pins { get_property $pin arrival_max_rise }
}
set delayed 0
dict for {leaf pins} $port_leaves {
    set times [arrivals $pins]
    if {[tcl::mathop::+ {*}$times] / [llength $times] < $mean - $port_register_early} {
        insert_buffer -net $leaf -buffer_cell $port_delay_buffer -buffer_name port_clock_delay -net_name port_clock_delay
        incr delayed
    }
}
estimate_parasitics -placement
set times [arrivals [concat {*}[dict values $port_leaves]]]
puts [format "stream port registers: %d of %d leaves delayed; clocked %.1f to %.1f ps against a mean of %.1f ps" \
    $delayed [dict size $port_leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

# Clock buffers off the rail ends
# A row that ends beside a macro is fed only where the M5 straps cross its rails, and its end can lie up
# to 5.4 um past the last strap of a rail. Clock buffers, the cells that draw most, dropped up to 13 mV
# along the thin rails there, so each one outside the span that both rails' straps feed moves into it.
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
proc fed_span {row_box} {
    set span {}
    foreach net {VDD VSS} {
        set first ""
        set last ""
        foreach strap $::straps {
            lassign $strap strap_net x0 x1 y0 y1
            if {$strap_net ne $net || $y0 > [$row_box yMin] || $y1 < [$row_box yMax]} continue
            if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} continue
            if {$first eq "" || $x0 < $first} { set first $x0 }
            if {$last eq "" || $x1 > $last} { set last $x1 }
        }
        if {$first eq ""} {
            return {}
        }
        lappend span $first $last
    }
    lassign $span vdd_first vdd_last vss_first vss_last
    list [expr {max($vdd_first, $vss_first)}] [expr {min($vdd_last, $vss_last)}]
}
# rows by their lower edge, each with the span that its straps feed
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [fed_span $box]]
}
set moved 0
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach row [dict get $rows [$box yMin]] {
        lassign $row row_low row_high span
        if {[$box xMin] < $row_low || [$box xMax] > $row_high} continue
        if {$span eq ""} break
        lassign $span low high
        if {[$box xMin] < $low} {
            $inst setLocation $low [$box yMin]
            incr moved
        } elseif {[$box xMax] > $high} {
            $inst setLocation [expr {$high - [$box dx]}] [$box yMin]
            incr moved
        }
        break
    }
}
detailed_placement
puts "clock buffers moved off rail ends: $moved"

# port budgets again, against the finished tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $::env(FLOW_REPORTS)/${stage}_tree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold waits for the routes: on estimated wires the long clock routes to the stream port registers read
# tens of ps later than they route, and hold buffers put in against that cost the candidate inputs setup
repair_timing -setup {*}$repair_options
source flow/common/vt_cap.tcl
limit_slvt $slvt_cap $hold_margin
detailed_placement
check_placement -verbose

source flow/common/save.tcl
source flow/common/report_timing.tcl
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/${stage}_clock.rpt
report_clock_latency -digits 1 >> $::env(FLOW_REPORTS)/${stage}_clock.rpt
