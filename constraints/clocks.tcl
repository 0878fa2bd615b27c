# port budgets count from the mean clock arrival, whose helper the sign-off run defines before reading this file
if {[llength [info commands at_mean_arrival]] == 0} {
    source $::env(SDC_HELPER)
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# register port and core
if {!$register_port_with_core} {
    # the request level and the address and data held behind it cross through a two-flop synchronizer, so the bound is one core period
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    # the answer level and the read data held behind it cross the same way
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    # hold between unrelated clocks has no meaning, and the synchronizers absorb any arrival
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}

# test access and core
# the BIST start bit crosses from the TAP through a two-flop synchronizer, so the bound is one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# done and busy cross through synchronizers, and the fail bits are held stable behind done
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# hold between unrelated clocks has no meaning, and the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
