# markers in the router's report; an absent report counts as a failed route, since the router writes one even when clean
proc route_markers {path} {
    if {![file exists $path]} {
        error "route: the router wrote no report $path"
    }
    set report [open $path]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    return $markers
}

# nets named by the markers of a report, routed again from new global routes
proc reroute_marked {path} {
    set report [open $path]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net != "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    return [llength $nets]
}

# a repaired route routed again in full, which must leave no marker
proc route_repaired {stage markers_file bottom_layer top_layer} {
    file delete $markers_file
    detailed_route -output_drc $markers_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set markers [route_markers $markers_file]
    puts "$stage: $markers markers left"
    if {$markers > 0} {
        error "$stage: the repaired route leaves $markers markers"
    }
}
