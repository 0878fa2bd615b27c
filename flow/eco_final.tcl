set flow [file dirname [info script]]
set input eco_route
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
source $flow/eco_fill.tcl
set block [ord::get_db_block]
check_placement -verbose

# cells added, removed, resized and moved since the start layout
set start [dict create]
set channel [open $::env(FLOW_DIR)/eco_start.cells]
while {[gets $channel line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
}
close $channel
set added {}
set resized {}
set moved {}
set fillers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        lappend added $name
        incr fillers [is_filler $inst]
        continue
    }
    set before [dict get $start $name]
    if {[lindex $before 0] ne [lindex $now 0]} {
        lappend resized $name
    }
    if {[lrange $before 1 end] ne [lrange $now 1 end]} {
        lappend moved $name
    }
    dict unset start $name
}
set removed [lsort [dict keys $start]]
set removed_fillers [llength [lsearch -all $removed FILLER_*]]
write_list $::env(FLOW_DIR)/added_cells.txt [lsort $added]
write_list $::env(FLOW_DIR)/removed_cells.txt $removed
set rerouted [llength [read_list $::env(FLOW_DIR)/eco_route.rerouted]]
puts "eco: [llength $added] cells added ($fillers fillers), [llength $removed] removed ($removed_fillers fillers),\
[llength $resized] resized, [llength $moved] moved, $rerouted nets rerouted"
if {[llength $moved] > 0} {
    error "eco: cells of the start layout moved: [lrange $moved 0 4]"
}

# the views that sign-off and the netlist simulations read; the DEF is written before extraction
write_db $::env(FLOW_DIR)/10_final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(FLOW_DIR)/final.v

source $flow/extract.tcl
extract_for_timing final
slack_line "eco final" extracted
