set flow [file dirname [info script]]
source $flow/ir_load.tcl
set report_dir $::env(IR_DIR)
file mkdir $report_dir
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) != ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# M8 and M9 take the extraction rules' resistance, which set_layer_rc reads in Liberty's units
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    lappend sheet_resistance "$layer [format %.3f [[$tech findLayer $layer] getResistance]]"
}
puts "ir: sheet resistance in ohm: [join $sheet_resistance {, }]"

# the slow corner's supply
set supply 0.63

# the specification's limit and macro powers
proc limit_value {pattern} {
    set channel [open $::env(IR_LIMITS)]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$pattern = (\[0-9.\]+)" $text -> value]} {
        error "ir: $::env(IR_LIMITS) gives no $pattern"
    }
    return $value
}
set limit_pct [limit_value ir_drop_pct]
set macro_mw [dict create]
foreach master {fakeram_256x64 fakeregfile_128x64} {
    dict set macro_mw $master [limit_value "macro_mw\\.$master"]
}

# feed points: the bump points of each rail on the top layer, each a square of the mesh width
set channel [open $::env(IR_SOURCES)]
set sources_text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $sources_text -> body]} {
        error "ir: $::env(IR_SOURCES) gives no sources of $net"
    }
    set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $body]
    if {[llength $points] == 0} {
        error "ir: $::env(IR_SOURCES) gives no sources of $net"
    }
    set volts [expr {$net == "VDD" ? $supply : 0.0}]
    set channel [open $report_dir/$net.vsrc w]
    foreach {match layer x y} $points {
        if {$layer != "M9"} {
            error "ir: source of $net on $layer, not on the mesh's top layer M9"
        }
        puts $channel "$x, $y, $mesh_width, $volts"
    }
    close $channel
    puts "ir: $net fed at [expr {[llength $points] / 4}] points of $::env(IR_SOURCES)"
}

# One analysis of a net: the worst drop from the tool's report, checked against the voltage of every
# supply pin, where the place of the worst one is taken from. The worst drop at the watched
# instances is reported beside it and not judged.
proc analyze {case tag net {watched {}}} {
    set voltages $::report_dir/$tag.$net.voltage.csv
    set faults $::report_dir/$tag.$net.faults.txt
    file delete -force $voltages $faults
    tee -variable report [list analyze_power_grid -net $net -vsrc $::report_dir/$net.vsrc \
        -voltage_file $voltages -error_file $faults]
    if {[file exists $faults] && [file size $faults] > 0} {
        error "ir: $case $net: the grid is not connected, see $faults"
    }
    if {![regexp {Worstcase IR drop: *([-0-9.eE+]+) V} $report -> reported]} {
        error "ir: $case $net: no worst drop in the tool's report"
    }
    if {![regexp {Total power *: *([-0-9.eE+]+) W} $report -> total_power]} {
        error "ir: $case $net: no total power in the tool's report"
    }
    if {![file exists $voltages]} {
        error "ir: $case $net: no voltage file"
    }
    set channel [open $voltages]
    gets $channel
    set pins 0
    set worst -1.0
    set worst_watched -1.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance pin layer x y volts
        if {![string is double -strict $volts]} {
            error "ir: $case $net: unparsed line of $voltages: $line"
        }
        set instance [string map {\\ {}} $instance]
        set drop [expr {$net == "VDD" ? $::supply - $volts : $volts}]
        set place "$instance ([format %.1f $x], [format %.1f $y])"
        if {$drop > $worst} {
            set worst $drop
            set worst_place $place
        }
        if {$instance in $watched && $drop > $worst_watched} {
            set worst_watched $drop
            set watched_place $place
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        error "ir: $case $net: no pins in $voltages"
    }
    if {abs($worst - $reported) > 0.02 * $reported + 1e-5} {
        error "ir: $case $net: worst pin drop [format %.3g $worst] V differs from the reported [format %.3g $reported] V"
    }
    set pct [expr {100.0 * $worst / $::supply}]
    set verdict [expr {$pct <= $::limit_pct ? "within" : "over"}]
    puts [format "ir: %s %s %.2f%% %.2f mV at %.1f mW, %s the limit of %.2f%%, worst at %s" $case $net \
        $pct [expr {1e3 * $worst}] [expr {1e3 * $total_power}] $verdict $::limit_pct $worst_place]
    if {[llength $watched] > 0} {
        if {$worst_watched < 0.0} {
            error "ir: $case $net: no pins of [lindex $watched 0] in $voltages"
        }
        puts [format "ir: %s %s %.2f%% %.2f mV at the working macros, worst at %s" $case $net \
            [expr {100.0 * $worst_watched / $::supply}] [expr {1e3 * $worst_watched}] $watched_place]
    }
    lappend ::results [list $case $net $pct $verdict]
}

# a drop over the limit fails the run once every case has been reported
proc finish {} {
    set over 0
    foreach result $::results {
        if {[lindex $result 3] == "over"} {
            incr over
        }
    }
    if {$over > 0} {
        error "ir: $over of [llength $::results] analyses over the limit of $::limit_pct%"
    }
}
set results {}
