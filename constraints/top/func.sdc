# Functional mode
set constraints [file dirname [info script]]

set clk_period 740.7
set axi_clock_defined 1
source [file join $constraints clocks.sdc]

set scan_mode_value 0
set scan_enable_value 0
set mbist_select_value 0
source [file join $constraints test_controls.sdc]

set test_mode 0
source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
