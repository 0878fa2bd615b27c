set flow [file dirname [info script]]
source $flow/ir_load.tcl

# the netlist of the database for simulation, without the cells that have no Liberty view (taps, fill)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[sta::find_liberty_cell [$master getName]] == "NULL"} {
            lappend physical [$master getName]
        }
    }
}
puts "ir: netlist without [llength $physical] cells of no Liberty view"
write_verilog -remove_cells $physical $::env(IR_NETLIST)
