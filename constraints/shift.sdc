# the tester drives clk and cfg_clk from one waveform, so the chains cross between them through lockup latches
set clk_period 10000
set cfg_clk_period 10000
set register_port_with_core 1
source [file join [file dirname [info script]] clocks.tcl]

# scan shift: every chain is loaded through its scan inputs and the macros are held
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] ports.tcl]

set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival cfg_clk]

# scan ports
set_input_delay {*}$core_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# streams
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid s_axis_tready}]
set_input_delay {*}$core_outside -max 5000 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 5000 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$register_outside -max 5000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 5000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs
