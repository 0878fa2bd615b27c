set flow [file dirname [info script]]
set input 5_place
source $flow/load.tcl

# clock wires on M5, as the tree is routed
set_wire_rc -clock -layer M5
set clock_tree_options {}
if {[info exists ::env(FLOW_HOOK_CTS)]} {
    source $::env(FLOW_HOOK_CTS)
}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells {*}$clock_tree_options
source $flow/clock_nets.tcl

# the constraints again, with the tree built: port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $flow/supplies.tcl

estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FLOW_DIR)/6_cts.odb
