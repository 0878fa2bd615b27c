set flow [file dirname [info script]]
set input 6_scan_order
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]

# In scan shift clk and cfg_clk come from one waveform, so the data paths between the two domains,
# which the synchronizers serve in operation, become hold checks across the two trees' latencies.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_DIR)/6_test_hold.odb
