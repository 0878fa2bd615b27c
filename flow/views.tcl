set flow [file dirname [info script]]
set input 10_final
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
set top [[ord::get_db_block] getName]
set views $::env(FLOW_DIR)/views
file mkdir $views

# one corner a session, whose views alone are loaded, since with both the fast view takes the slow corner's clock-to-output
set corner $::env(FLOW_VIEW_CORNER)
read_spef $::env(FLOW_DIR)/final.spef
# the view keeps the constraints' driving cell at every input, the clock ports too, so each arc holds its delay
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_sdc -no_timestamp $views/$top.sdc
}
