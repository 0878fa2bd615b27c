set flow [file dirname [info script]]
set input 4_scan_stitch
source $flow/load.tcl

# port buffers and electrical repair on placement wires
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
source $flow/supplies.tcl

detailed_placement
check_placement -verbose

# every cell on both supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
            error "placement: [$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
        }
    }
}

write_db $::env(FLOW_DIR)/5_place.odb
write_def $::env(FLOW_DIR)/oen_placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_DIR)/oen_placed.v
