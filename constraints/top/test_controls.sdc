# Test controls held by the mode (scan_mode_value, scan_enable_value, mbist_select_value)

# Scan
set_case_analysis $scan_mode_value [get_ports scan_mode]
set_case_analysis $scan_enable_value [get_ports scan_en]

# The MBIST select register steers the SRAM inputs between the event buffer and the MBIST controller. It is
# held through its flop's output, which is inverted on flops that have only QN.
if {$mbist_select_value ne "free"} {
    set select_register [get_cells -filter "is_sequential == true" u_mbist.sram_select*]
    set select_out [get_pins -of_objects $select_register -filter "direction == output"]
    set select_level $mbist_select_value
    if {[get_property $select_out lib_pin_name] eq "QN"} {
        set select_level [expr {!$mbist_select_value}]
    }
    set_case_analysis $select_level $select_out
}
