set flow [file dirname [info script]]
set input 4_scan_stitch
source $flow/load.tcl

# port buffers and electrical repair on placement wires
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# buffer_ports leaves out the ports that the case analysis holds, the scan and test pins, so they get theirs here;
# they are kept through the later repairs, which take out a buffer on a path that has slack to spare
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set kept_buffers {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        # A buffer that an earlier repair put at the port, where buffer_ports then adds none, serves as its
        # port buffer and is kept as well: the clock tree stage's repair took out cfg_rst_n's one when it was
        # left free. buffer_ports' own (input*, output*) stay free to be sized, and the repairs keep them.
        set name [[[lindex $iterms 0] getInst] getName]
        if {![regexp {^(input|output)[0-9]+$} $name]} {
            lappend kept_buffers $name
        }
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
}
set_dont_touch [get_cells port_buffer*]
foreach name $kept_buffers {
    set_dont_touch [get_cells $name]
}
puts "placement: [llength [get_cells port_buffer*]] port buffers inserted, [llength $kept_buffers] kept from earlier repairs"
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
