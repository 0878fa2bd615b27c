set flow [file dirname [info script]]
set input 7_groute
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]

# Hold in scan shift again, on the global routes' wires. The scan inputs' long nets to the first flops
# of their chains, some behind the observation gates, lose the margin that placement wires gave them.
global_route -congestion_report_file $::env(FLOW_DIR)/7_groute_test.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
# Slew and load in scan shift too: the wrappers' observation flops are clocked only in test_mode, so the
# functional mode's repairs see no slew on their outputs, whose nets the chain order may make long.
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/7_groute_test.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_DIR)/7_groute_test.odb
