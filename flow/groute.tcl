set flow [file dirname [info script]]
set input 6_test_hold
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# a route with overflow stops the flow here, before detailed routing
set congestion $::env(FLOW_DIR)/7_groute.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# repair on the routes' wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FLOW_DIR)/7_groute.odb
