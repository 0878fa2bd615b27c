set flow [file dirname [info script]]
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/10_final.odb
source $flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
# parasitics ahead of the constraints, as the release's timing reports read them
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set layout $::env(ECO_LAYOUT)
set mode $::env(FLOW_MODE)
set check $::env(FLOW_CHECK)
set delay [dict get {setup max hold min} $check]
set corner [dict get {setup SS hold FF} $check]

# every path through the new cones ends at a changed register's data pin
set ends {}
set channel [open $::env(ECO_REGISTERS)]
foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        error "eco timing: $layout has no register $name"
    }
    lappend ends [sta::find_pin [$inst getName]/D]
}
close $channel

set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set paths [find_timing_paths -to $ends -path_delay $delay -group_path_count 5 -sort_by_slack]
set report [open $::env(ECO_REPORT) w]
puts $report "$layout, mode $mode, $check at $corner, on the extracted parasitics of the routed design"
puts $report [format "worst slack %.1f ps" $worst]
if {[llength $paths] == 0} {
    set cones "not timed in this mode"
    puts $report "no timed path ends at the changed registers' data pins"
    close $report
} else {
    set cones [format "%.1f ps" [get_property [lindex $paths 0] slack]]
    puts $report "worst slack at the changed registers' data pins $cones"
    puts $report "\nworst [llength $paths] paths to the changed registers"
    close $report
    report_checks -to $ends -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 >> $::env(ECO_REPORT)
}
puts [format "eco timing: %-7s %-7s %-5s at %s: worst %7.1f ps, changed registers %s" $layout $mode $check $corner \
    $worst $cones]
