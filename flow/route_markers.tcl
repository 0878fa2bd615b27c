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
