set flow [file dirname [info script]]
set input 5_place
source $flow/load.tcl
source $flow/check_place.tcl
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

# checks that fail the stage
set faults [check_constraints $sdc_messages]
figure sdc_warnings [llength $faults]
lassign [check_timing_coverage] timing_faults timing_figures
dict for {name value} $timing_figures {
    figure $name $value
}
set macro_faults [check_macros]
figure macro_faults [llength $macro_faults]
set supply_faults [check_supplies]
figure supply_faults [llength $supply_faults]
lappend faults {*}$timing_faults {*}$macro_faults {*}$supply_faults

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

foreach fault [lrange $faults 0 39] {
    puts "check: $mode $fault"
}
if {[llength $faults] > 40} {
    puts "check: $mode and [expr {[llength $faults] - 40}] more"
}
if {[llength $faults] > 0} {
    error "place: mode $mode fails [llength $faults] checks"
}
