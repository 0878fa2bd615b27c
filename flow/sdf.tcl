set flow [file dirname [info script]]
set input 10_final
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/final.spef

# one corner a session, since with both loaded the file of one corner takes delays of the other;
# arcs that the mode's constants disable are written too, because the simulations also run other modes
write_sdf -compute_unused_arcs -divider . $::env(FLOW_SDF)
