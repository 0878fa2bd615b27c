set flow [file dirname [info script]]
set input 7_groute_test
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
source $flow/route_markers.tcl
# signals alone, M1 being left to the cells' own pins
lassign [split $signal_layers -] bottom_layer top_layer

global_route -congestion_report_file $::env(FLOW_DIR)/8_route.congestion.rpt
set markers_file $::env(FLOW_DIR)/8_route.drc.rpt
file delete $markers_file
detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
# markers left here go to the repair stage, whose route must end with none
puts "route: [route_markers $markers_file] markers left"
write_db $::env(FLOW_DIR)/8_route.odb
