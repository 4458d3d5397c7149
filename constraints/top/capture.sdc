# Scan capture
set constraints [file dirname [info script]]

set clk_period 10000
set axi_clock_defined 0
source [file join $constraints clocks.sdc]

set scan_mode_value 1
set scan_enable_value free
set mbist_select_value free
source [file join $constraints test_controls.sdc]

set test_mode 1
source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
