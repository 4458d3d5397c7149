# Test controls held by the mode (scan_mode_value, scan_enable_value, mbist_select_value)

# The tester raises scan mode for shift and capture alone
set_case_analysis $scan_mode_value [get_ports scan_mode]

# Scan enable selects the chains' inputs while they shift. Capture leaves it free, so that the tester's edges
# on it around the capture edge are timed from its budget.
if {$scan_enable_value ne "free"} {
    set_case_analysis $scan_enable_value [get_ports scan_en]
}

# The MBIST select register steers the SRAM inputs between the event buffer and the MBIST controller. It is
# held through its flop's output, which is inverted on flops that have only QN.
if {$mbist_select_value ne "free"} {
    set select_out [get_pins -filter "direction == output" u_mbist.sram_select*/*]
    if {[llength $select_out] != 1} {
        error "the MBIST select register's output is not found"
    }
    set select_level $mbist_select_value
    if {[get_property $select_out name] eq "QN"} {
        set select_level [expr {!$mbist_select_value}]
    }
    set_case_analysis $select_level $select_out
}
