set flow [file dirname [info script]]
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/10_final.odb
source $flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics go in ahead of the constraints, so that the reference pin of the port budgets is
# chosen on the routed wires, as sign-off chooses it.
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set mode $::env(FLOW_MODE)
set check $::env(FLOW_CHECK)
set delay [dict get {setup max hold min} $check]
set corner [dict get {setup SS hold FF} $check]
set report_file $::env(VIEW_REPORT)
set report [open $report_file w]
puts $report "timing of mode $mode, $check at $corner, on the extracted parasitics of the routed design"

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "timing: $::mode $::check: $what is not a number ($value)"
    }
    return $value
}

# summary
set worst [number [expr {[sta::worst_slack_cmd $delay] * 1e12}] "worst slack"]
set total [number [expr {[sta::total_negative_slack_cmd $delay] * 1e12}] "total negative slack"]
set failing [sta::endpoint_violation_count $delay]
set endpoints [sta::endpoint_count]
puts $report "\nsummary"
puts $report [format "WNS %.1f ps" $worst]
puts $report [format "TNS %.1f ps" $total]
puts $report "failing endpoints $failing of $endpoints"
puts [format "timing: %s %s at %s: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
    $mode $check $corner $worst $total $failing $endpoints]

# mean register arrival of each clock, which the port budgets count from
puts $report "\nclock arrival"
foreach clock {clk cfg_clk tck} {
    puts $report [format "%-8s %.1f ps" $clock [number [mean_clock_arrival $clock] "mean arrival of $clock"]]
}

# port groups with the specification's budgets in ps; the test pins have half the shift or TCK period
if {$mode eq "shift"} {
    set stream_in 5000
    set stream_out 5000
    set register 5000
} else {
    set stream_in 400
    set stream_out 450
    set register 2500
}
set groups [list \
    ingress_inputs input {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid} $stream_in \
    ingress_ready output s_axis_tready $stream_in \
    egress_outputs output {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid} $stream_out \
    egress_ready input m_axis_tready $stream_out \
    register_inputs input {cfg_req cfg_we cfg_addr* cfg_wdata*} $register \
    register_outputs output {cfg_ack cfg_err cfg_rdata*} $register \
    test_inputs input {tms tdi} 10000 \
    test_output output tdo 10000]
if {$mode eq "shift"} {
    lappend groups scan_inputs input scan_in* 5000 scan_outputs output scan_out* 5000
}

# Each group's worst path must exist, and the external delay on it must be the budget for setup and
# zero for hold, or the report fails. The pin column counts from the clock's edge at its own port: for
# an input the setup time (setup) or hold time (hold) at its pin, for an output the clock-to-output time.
proc path_time {text pattern what} {
    if {![regexp -line $pattern $text -> value]} {
        error "timing: $::mode $::check: no $what on the worst path of the $::group"
    }
    return $value
}
puts $report "\nport budgets"
puts $report [format "%-17s %-6s %-8s %9s %9s %9s %9s  %s" group dir clock budget external slack pin port]
foreach {group direction names budget} $groups {
    set ports [get_ports $names]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
        error "timing: $mode $check: no timed path at the $group ($names)"
    }
    set end [lindex $ends 0]
    with_output_to_variable text {sta::report_path_end $end}
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]?\\s*$direction external delay" $text -> external]} {
        error "timing: $mode $check: no $direction external delay on the worst path of the $group"
    }
    set external [expr {abs($external)}]
    set expected [expr {$check eq "setup" ? $budget : 0}]
    if {abs($external - $expected) > 0.05} {
        error "timing: $mode $check: the $group have $external ps outside, the specification $expected ps"
    }
    set slack [number [get_property $end slack] "slack of the $group"]
    set port [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    set clock [get_name [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]

    set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] != 4} {
        error "timing: $mode $check: no launch and capture edge on the worst path of the $group"
    }
    set launch [lindex $edges 1]
    set capture [lindex $edges 3]
    if {$direction eq "input"} {
        set at_port [path_time $text {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+\S+ \(in\)$} "port arrival"]
        set at_pin [expr {$check eq "setup" ? $capture - $at_port - $slack : $at_port - $slack - $capture}]
    } else {
        set at_pin [expr {[path_time $text {^\s*(-?[0-9.]+)\s+data arrival time} "data arrival"] - $launch}]
    }
    puts $report [format "%-17s %-6s %-8s %9.1f %9.1f %9.1f %9.1f  %s" $group $direction $clock $budget $external $slack \
        [number $at_pin "pin timing of the $group"] [get_full_name $port]]
}

# the worst 50 endpoints over every path group
set ends [find_timing_paths -path_delay $delay -group_path_count 50 -sort_by_slack]
if {[llength $ends] == 0} {
    error "timing: $mode $check: no timed path"
}
set last [lindex $ends [expr {min(50, [llength $ends]) - 1}]]
set bound [expr {[number [get_property $last slack] "slack of the 50th path"] + 0.001}]
puts $report "\nworst 50 paths"
close $report
report_checks -path_delay $delay -group_path_count 50 -sort_by_slack -slack_max $bound \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $report_file
set channel [open $report_file]
set written [regexp -all -line {^Startpoint:} [read $channel]]
close $channel
if {$written < min(50, [llength $ends])} {
    error "timing: $mode $check: $written paths written of the worst [expr {min(50, [llength $ends])}]"
}

# the mode's constraints as the timer holds them, with the reference pins of this layout
if {$check eq "setup"} {
    write_sdc -no_timestamp $::env(VIEW_SDC)
}
