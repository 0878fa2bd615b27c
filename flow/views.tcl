set flow [file dirname [info script]]
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/10_final.odb
source $flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set top [[ord::get_db_block] getName]
set views $::env(VIEW_DIR)

# One corner a session, whose libraries alone are loaded, since with both the fast view takes the slow
# corner's clock-to-output. The constraints leave out the ports' driving cells, which the model would
# otherwise count into every arc from the clock ports; the chip adds its own drivers.
set corner $::env(FLOW_VIEW_CORNER)
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -include_pwr_gnd -remove_cells $physical_cells $views/${top}_supplies.v
}
