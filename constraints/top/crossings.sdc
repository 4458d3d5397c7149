# Crossings between tck and clk, shared by every mode
#
# Each bound keeps the crossing's delay under one core cycle at 1.35 GHz, whatever the mode's period.

set crossing_bound 740.7

proc register_pins {pattern pin} {
    set pins [get_pins $pattern/$pin]
    if {![llength $pins]} {
        error "no register matches $pattern/$pin"
    }
    return $pins
}

# The MBIST start level is a static TCK register, taken into clk by a two-flop synchronizer
set start_sync [register_pins u_mbist.u_start_sync.first_stage* D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# The MBIST done flag is taken into tck by a two-flop synchronizer
set done_sync [register_pins u_tap.u_done_sync.first_stage* D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync

# The core reset clears the done synchronizer at once. Its release comes from the core reset synchronizer
# while done is held low, so its removal is not checked. The bound is one clk period of the mode, not the
# crossing bound, because in scan mode rst_n reaches the clear through the bypass with the tester's input
# delay of 40% of that period.
set done_clear [register_pins u_tap.u_done_sync.* RESETN]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $done_clear
set_false_path -hold -from [get_clocks clk] -to $done_clear

# The MBIST result is static while done is high, and the TAP captures it only while the synchronized done
# flag is high. The core reset clears that flag at once and the result at a later clk edge.
set status_capture [register_pins u_tap.status_shift* D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $status_capture
set_false_path -hold -from [get_clocks clk] -to $status_capture

# TRST clears the TAP at once and is released with TMS high, so the TAP stays in Test-Logic-Reset whichever
# TCK edge the release meets. Its delay is bounded to one TCK period, half of it outside, and its removal is
# not checked.
set trst [get_ports jtag_trst_n]
set_max_delay -ignore_clock_latency 20000 -from $trst
set_false_path -hold -from $trst
