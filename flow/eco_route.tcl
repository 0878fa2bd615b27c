set flow [file dirname [info script]]
set input eco_place
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
source $flow/route_markers.tcl
# signals alone, M1 being left to the cells' own pins
lassign [split $signal_layers -] bottom_layer top_layer
source $flow/extract.tcl
source $flow/eco_fill.tcl
set block [ord::get_db_block]

# the wires of every net as they stand, to count the nets that the route changes
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [wire_signature $net]
        }
    }
    return $signatures
}
set start_wires [wire_signatures]

# the changed nets alone lose their wires and get new global routes
set changed_nets [read_list $::env(FLOW_DIR)/eco_cones.nets]
global_route -start_incremental
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
        error "eco route: no net $name"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router can stop with DRT-1231, a pin without access, on a net that the edit did not touch. The
# nets that its message names then lose their wires too, and the route runs once more.
proc named_nets {text} {
    set nets {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $line] {
            set net [$::block findNet $word]
            if {$net == "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst pin] && [$::block findInst $inst] != "NULL"} {
                set iterm [[$::block findInst $inst] findITerm $pin]
                set net [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
            }
            if {$net != "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}
proc route_eco {markers_file bottom_layer top_layer} {
    file delete $markers_file
    set ::route_output ""
    set route [list detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1]
    if {![catch {tee -variable ::route_output $route} message]} {
        return
    }
    set nets [named_nets "$message\n$::route_output"]
    if {[llength $nets] == 0} {
        error $message
    }
    puts "eco route: DRT-1231 on [llength $nets] nets, whose wires are routed again"
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    file delete $markers_file
    detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

set markers_file $::env(FLOW_DIR)/eco_route.drc.rpt
route_eco $markers_file $bottom_layer $top_layer
set markers [route_markers $markers_file]
puts "eco route: $markers markers left by the route"
if {$markers > 0} {
    puts "eco route: [reroute_marked $markers_file] nets at the markers routed again"
    file delete $markers_file
    detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set markers [route_markers $markers_file]
    puts "eco route: $markers markers left after that"
    if {$markers > 0} {
        error "eco route: the route leaves $markers markers"
    }
}
foreach name $changed_nets {
    if {[wire_signature [$block findNet $name]] eq {}} {
        error "eco route: the changed net $name has no wire"
    }
}
# the database is written before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/eco_route.odb

# timing on the extracted wires, at the ends that the new cones feed
set registers [read_list $::env(ECO_REGISTERS)]
set ends {}
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        error "eco route: no register $name"
    }
    lappend ends [sta::find_pin [$inst getName]/D]
}
proc cone_slack {ends delay} {
    set paths [find_timing_paths -to $ends -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco route: no timed path to the changed registers"
    }
    return [get_property [lindex $paths 0] slack]
}
proc cone_line {label ends} {
    puts [format "eco route: %s, at the changed registers setup %.1f ps, hold %.1f ps" $label \
        [cone_slack $ends max] [cone_slack $ends min]]
}
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}

extract_for_timing eco_route
slack_line "eco route" extracted
cone_line extracted $ends
set violators [slew_violators]
puts "eco route: $violators slew or load violations"

# Repair runs only where the edit left a miss, with the release's own margins. ECO_REPAIR=always runs it
# regardless, to see the step work on a layout that needs none.
set added {}
set removed {}
set resized {}
set repair [expr {[cone_slack $ends max] < $eco_setup_margin || [cone_slack $ends min] < $eco_hold_margin
    || $violators > 0 || $::env(ECO_REPAIR) eq "always"}]
if {$repair} {
    set states [cell_states]
    set fillers [fill_take_out {}]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin
    place_others $states
    global_route -end_incremental
    lassign [changed_cells $states] changed boxes
    set removed [fill_put_back $fillers $boxes]
    foreach name $changed {
        if {![dict exists $states $name]} {
            lappend added $name
        } elseif {[lindex [dict get $states $name] 0] ne [[$block findInst $name] getLocation]} {
            error "eco route: the repair moved $name"
        } else {
            lappend resized $name
        }
    }
    lappend added {*}[fill_gaps "$::env(ECO_PREFIX)repair_fill_"]
    source $flow/supplies.tcl
    check_placement -verbose
    route_repaired "eco route" $markers_file $bottom_layer $top_layer
    write_db $::env(FLOW_DIR)/eco_route.odb
    extract_for_timing eco_route
    slack_line "eco route" repaired
    cone_line repaired $ends
    set violators [slew_violators]
    puts "eco route: $violators slew or load violations after the repair"
    if {$violators > 0} {
        error "eco route: $violators slew or load violations are left"
    }
}
write_list $::env(FLOW_DIR)/eco_route.added $added
write_list $::env(FLOW_DIR)/eco_route.removed $removed
write_list $::env(FLOW_DIR)/eco_route.resized $resized

# nets whose wires the route changed, against the start of the ECO
set rerouted {}
set kept 0
dict for {name signature} [wire_signatures] {
    if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $signature} {
        incr kept
    } else {
        lappend rerouted $name
    }
}
write_list $::env(FLOW_DIR)/eco_route.rerouted $rerouted
puts "eco route: [llength $changed_nets] nets changed by the edit, [llength $rerouted] nets rerouted, $kept kept,\
repair [expr {$repair ? "run" : "not needed"}], [llength $added] cells added, [llength $resized] resized, [llength $removed] fillers removed"
