set flow [file dirname [info script]]
set input 9_eco
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
source $flow/route_markers.tcl
lassign [split $signal_layers -] bottom_layer top_layer
source $flow/extract.tcl

# Slew and load in scan shift on the extracted routed wires. The wrappers' observation flops are clocked
# only in test_mode, so the functional mode's repair in the stage before sees no slew on their outputs,
# whose nets run to the next flop of a chain that the clock leaf order may have placed far away.
extract_for_timing 9_eco_test_before
slack_line "eco test" before
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}
puts "eco test: [slew_violators] slew or load violations before"

global_route -start_incremental
repair_design -slew_margin $eco_test_slew_margin
detailed_placement
global_route -end_incremental
route_repaired "eco test" $::env(FLOW_DIR)/9_eco_test.drc.rpt $bottom_layer $top_layer
write_db $::env(FLOW_DIR)/9_eco_test.odb

extract_for_timing 9_eco_test
slack_line "eco test" after
set left [slew_violators]
puts "eco test: $left slew or load violations after"
if {$left > 0} {
    error "eco test: $left slew or load violations are left in scan shift"
}
