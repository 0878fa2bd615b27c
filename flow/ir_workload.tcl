source [file join [file dirname [info script]] ir.tcl]
set run $::env(IR_RUN)

# the run's window, from the lines that its simulation printed
set channel [open $::env(IR_SIM_LOG)]
set log [read $channel]
close $channel
if {![regexp -line {^BENCH PASS} $log]} {
    error "ir: the $run run did not pass in $::env(IR_SIM_LOG)"
}
foreach end {from to} {
    if {![regexp -line "^FIGURE ${run}_${end}_ns (\[0-9.\]+)$" $log -> window_$end]} {
        error "ir: $::env(IR_SIM_LOG) gives no FIGURE ${run}_${end}_ns"
    }
}

# the dump's time unit
set channel [open $::env(IR_VCD)]
set header [read $channel 4096]
close $channel
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    error "ir: no time scale in $::env(IR_VCD)"
}
set unit_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin [expr {round($window_from / $unit_ns)}]
set end [expr {round($window_to / $unit_ns)}]

# activity of every pin over the window
read_vcd -scope oen_tb/dut -nets -begin_time $begin -end_time $end $::env(IR_VCD)
tee -variable annotation {report_activity_annotation}
if {![regexp -line {^vcd\s+([0-9]+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    error "ir: unparsed activity annotation: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "ir: %s window %.1f to %.1f ns, %.1f%% of the pins annotated" $run $window_from $window_to $annotated_pct]

# Every macro reads every cycle. The specification's figure is added to the clock and leakage power of the
# macro's Liberty, which is how sign-off counts it.
set block [ord::get_db_block]
set overrides [dict create]
set macro_power 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {[cell_power [$inst getName] total] + [dict get $macro_mw $master] * 1e-3}]
        dict set overrides [string map {\\ {}} [$inst getName]] $power
        set macro_power [expr {$macro_power + $power}]
    }
}
if {[dict size $overrides] == 0} {
    error "ir: no macros in $database"
}
puts [format "ir: %s macros %.2f mW" $run [expr {1e3 * $macro_power}]]
report_power > $report_dir/$run.report_power.txt

write_table $report_dir/$run.tsv [list [list $run $run {} $overrides]]
