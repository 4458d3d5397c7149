# Crossings between tck and clk, shared by every mode
#
# Each bound keeps the crossing's delay under one core cycle at 1.35 GHz, whatever the mode's period.

set crossing_bound 740.7

proc register_data_pins {pattern} {
    get_pins -of_objects [get_cells -filter "is_sequential == true" $pattern] -filter "direction == input && is_clock == false"
}

# The MBIST start level is a static TCK register, taken into clk by a two-flop synchronizer
set start_sync [register_data_pins u_mbist.u_start_sync.first_stage*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# The MBIST done flag is taken into tck by a two-flop synchronizer
set done_sync [register_data_pins u_tap.u_done_sync.first_stage*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync

# The MBIST result is static from before done rises, and the TAP captures it only after the synchronized done
set status_capture [register_data_pins u_tap.status_shift*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $status_capture
set_false_path -hold -from [get_clocks clk] -to $status_capture
