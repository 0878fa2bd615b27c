set clk_period 1000
set cfg_clk_period 5000
set register_port_with_core 0
source [file join [file dirname [info script]] clocks.tcl]

# the BIST controller drives the macros through the wrappers, with scan and the observation registers off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the scan inputs reach only the scan multiplexers, which scan_en closes outside shift
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] interfaces.tcl]
