# the previous stage's database, with the slow corner's views and the main mode's constraints
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/$input.odb
source $flow/libraries.tcl
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
