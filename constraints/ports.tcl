# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 5 [all_outputs]

# asynchronous resets
# rst_n and cfg_rst_n each enter two-flop synchronizers and are used synchronously after them, so they are bounded by one core period and have no clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# the first synchronizer stage absorbs any arrival of rst_n and cfg_rst_n, so they have no hold relation to a clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
# trst_n clears the TAP flops directly and has no clock, so it is bounded by half the TCK period like the other test pins
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# tms is held high while trst_n is released, so the TAP stays in Test-Logic-Reset whichever tck edge comes first and the release has no removal check
set_false_path -hold -from [get_ports trst_n]

# test access port
set test_outside [at_mean_arrival tck]
set_input_delay {*}$test_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tms tdi}]
# tdo leaves on the falling edge and the tester strobes it at the next falling edge, so its budget counts from that edge
set_output_delay {*}$test_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$test_outside -clock_fall -min 0 [get_ports tdo]
