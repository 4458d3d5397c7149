# Views of the top for the chip at one corner, in a session of its own: the timing model on sign-off's
# parasitics of that corner, and at SS the abstract LEF and the netlist
set ::clock_tree_built 1
source flow/common/open.tcl

set views $::env(FLOW_VIEWS)
file mkdir $views
if {$corner eq "SS"} {

    # The chip's bumps land on the M9 mesh, while the database's supply pins are only the M8 straps'
    # ends at the die edge, so the M9 straps join them for the abstract (this session saves nothing)
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        set bterm [lindex [$net getBTerms] 0]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }

    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}

read_spef $::env(FLOW_SPEF)/${design}_$corner.spef

# The model is timed as sign-off times the block, by the settings that the build gives for the closing
# reports. With the stages' aim, whose crosstalk and share on late data sign-off does not count, the
# minimum period of clk read 820 ps at SS, where its slowest path between registers needs 716.
if {[info exists ::env(FLOW_REPORT_HOOK)] && $::env(FLOW_REPORT_HOOK) ne ""} {
    source $::env(FLOW_REPORT_HOOK)
}

# The port budgets count from the mean clock arrival at the registers, which the chip must know
foreach clock {clk axi_clk} {
    puts [format "mean arrival of %s at the registers at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# Boundary paths that end or start at an SRAM rest on its typical-only model; the log counts them
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *]]
set into_srams [find_timing_paths -from [all_inputs] -to $sram_pins -group_path_count 1000 -endpoint_path_count 1]
set out_of_srams [find_timing_paths -from $sram_pins -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1]
puts "boundary paths through the SRAMs at $corner: [llength $into_srams] from inputs, [llength $out_of_srams] to outputs"

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
