# dr_top placement regions: port registers and the ring's turns in the west and east strips
source flow/common/open.tcl

# The candidate stream's port registers and the chain's head, tail and west turn are kept in the west
# strip, beside their pins and the two tiles that end the ring there, and the input buffer in the spine's
# west end, between them and the SRAMs. The survivor stream's port registers and the east turn are kept in
# the east strip. The rest of the top's logic, the output buffer too, is placed freely on the spine, since
# the output buffer takes survivor records from all eight SRAMs and drain tokens from the west strip.
proc port_registers {pattern} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$port getName]] || [set net [$port getNet]] eq "NULL"} {
            continue
        }
        # through one buffer or inverter, which flops with only QN need on outputs
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend found $inst
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D QN Q}} {
                    lappend found $inst
                }
            }
        }
    }
    lsort -unique $found
}

proc instances_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc strip_region {name x0 y0 x1 y1 cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach inst $cells {
        $region addInst $inst
    }
    puts [format "%s: %d cells" $name [llength $cells]]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set west_strip [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] xMin]]
set east_strip [expr {$die_width - [ord::dbu_to_microns [[[$block findInst u_tile_3] getBBox] xMax]]}]


set spine_bottom [ord::dbu_to_microns [[[$block findInst u_tile_4] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] yMin]]
set west_column_end [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] xMax]]

set west_ports [port_registers {^cand_}]
set east_ports [port_registers {^surv_}]
strip_region west_strip 0 0 $west_strip $die_height [concat $west_ports [instances_named u_chain_head.]]
strip_region east_strip [expr {$die_width - $east_strip}] 0 $die_width $die_height \
    [concat $east_ports [instances_named u_east_turn.]]
strip_region input_buffer $west_strip $spine_bottom $west_column_end $spine_top \
    [lmap inst [instances_named u_cand_in.] { expr {$inst in $west_ports ? [continue] : $inst} }]

source flow/common/save.tcl
