set flow [file dirname [info script]]
set input 5_place
source $flow/load.tcl
set mode $::env(FLOW_MODE)

proc figure {name value} {
    puts [format "place: %-8s %-28s %s" $::mode $name $value]
}
proc slacks {stage} {
    figure setup_wns_ps_$stage [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
    figure setup_tns_ps_$stage [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    figure hold_wns_ps_$stage [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
figure utilization_pct [format %.2f [expr {100.0 * $area / [$core dx] / [$core dy]}]]
figure instances [llength [$block getInsts]]

# ideal clocks, placement wires
estimate_parasitics -placement
slacks placed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set gaps [sta::redirect_string_end]
puts $gaps
foreach {name pattern} {unconstrained_endpoints {There are (\d+) unconstrained endpoints} unclocked_pins {There are (\d+) unclocked}} {
    set count 0
    regexp $pattern $gaps -> count
    figure $name $count
}

# a trial global route, kept out of the database, for overflow and wire-based slack
set congestion $::env(FLOW_DIR)/reports/$mode.congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set markers 0
if {[file exists $congestion]} {
    set report [open $congestion]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
figure overflow_gcells $markers
estimate_parasitics -global_routing
slacks routed
report_checks -path_delay max -group_path_count 3 -format end
