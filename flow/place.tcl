set flow [file dirname [info script]]
set input 2_pdn
source $flow/load.tcl

global_placement -timing_driven -density $place_density

write_db $::env(FLOW_DIR)/3_place.odb
