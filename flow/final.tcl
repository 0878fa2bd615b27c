set flow [file dirname [info script]]
set input 9_eco_test
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]

# fillers without metal above the rails, so that the routed wires keep their spacing
filler_placement $fill_cells
source $flow/supplies.tcl
check_placement -verbose

# the views that sign-off and the netlist simulations read; the DEF is written before extraction
write_db $::env(FLOW_DIR)/10_final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(FLOW_DIR)/final.v

source $flow/extract.tcl
extract_for_timing final
slack_line final extracted
