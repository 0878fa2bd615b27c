set flow [file dirname [info script]]
set input 8_route
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
source $flow/route_markers.tcl
# signals alone, M1 being left to the cells' own pins
lassign [split $signal_layers -] bottom_layer top_layer
source $flow/extract.tcl

# the route's last markers first, since extraction needs whole nets
set markers_file $::env(FLOW_DIR)/9_eco.drc.rpt
file delete $markers_file
detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [route_markers $markers_file]
puts "eco: $markers markers left by the route's repair"
if {$markers > 0} {
    puts "eco: [reroute_marked $markers_file] nets at the markers routed again"
    file delete $markers_file
    detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    puts "eco: [route_markers $markers_file] markers left after that"
}

# the routed wires' parasitics
extract_for_timing 9_eco_before
slack_line eco before

# repair on them; the changed nets alone are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
route_repaired eco $markers_file $bottom_layer $top_layer
# the database is written before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/9_eco.odb

extract_for_timing 9_eco
slack_line eco after
