source [file join [file dirname [info script]] settings.tcl]
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir [file dirname $::env(IR_TABLE)]
set stem [file rootname $::env(IR_TABLE)]

# the specification's limit
set channel [open $::env(IR_LIMITS)]
set limits_text [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct = ([0-9.]+)$} $limits_text -> limit_pct]} {
    error "ir: $::env(IR_LIMITS) gives no ir_drop_pct"
}

# the powers of each case, with the corner's supply and the layers' resistance
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set cases {}
set channel [open $::env(IR_TABLE)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind == "power" && [llength $fields] == [llength $cases] + 2} {
        set name [lindex $fields 1]
        if {![info exists by_name($name)]} {
            error "ir: $::env(IR_TABLE) line $number: no instance $name in $::env(IR_DEF)"
        }
        set watts [lrange $fields 2 end]
        foreach value $watts {
            if {![string is double -strict $value] || $value < 0.0} {
                error "ir: $::env(IR_TABLE) line $number: unparsed line: $line"
            }
        }
        lappend powers $by_name($name) $watts
    } elseif {$kind == "case" && [llength $fields] == 4 && ![info exists powers]} {
        lappend cases [lrange $fields 1 3]
    } elseif {$kind == "corner" && [llength $fields] == 2} {
        set corner [lindex $fields 1]
    } elseif {$kind == "supply" && [llength $fields] == 2 && [string is double -strict [lindex $fields 1]]} {
        set supply [lindex $fields 1]
    } elseif {$kind == "resistance" && [llength $fields] == 3 && [string is double -strict [lindex $fields 2]]
        && [$tech findLayer [lindex $fields 1]] != "NULL"} {
        [$tech findLayer [lindex $fields 1]] setResistance [lindex $fields 2]
        lappend resistances [lindex $fields 1] [lindex $fields 2]
    } else {
        error "ir: $::env(IR_TABLE) line $number: unparsed line: $line"
    }
}
close $channel
foreach needed {corner supply resistances powers} {
    if {![info exists $needed]} {
        error "ir: $::env(IR_TABLE) gives no $needed"
    }
}
puts "ir: corner $corner, supply $supply V, [llength $cases] cases, [expr {[llength $powers] / 2}] cells with power"
puts "ir: resistance in ohm a square or a cut: $resistances"

# feed points: the bump points of each rail on the top layer, each a square of the M9 strap width
set channel [open $::env(IR_SOURCES)]
set sources_text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[\n(.*?)\n\\\]" $sources_text -> body]} {
        error "ir: $::env(IR_SOURCES) gives no sources of $net"
    }
    set volts [expr {$net == "VDD" ? $supply : 0.0}]
    set channel [open $stem.$net.vsrc w]
    set count 0
    foreach line [split $body \n] {
        if {![regexp {^    \["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
            error "ir: $::env(IR_SOURCES): unparsed line of sources.$net: $line"
        }
        if {$layer != "M9"} {
            error "ir: source of $net on $layer, not on the mesh's top layer M9"
        }
        puts $channel "$x, $y, $m9_width, $volts"
        incr count
    }
    close $channel
    if {$count == 0} {
        error "ir: $::env(IR_SOURCES) gives no sources of $net"
    }
    puts "ir: $net fed at $count points of $::env(IR_SOURCES)"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# One analysis of a net: the worst drop from the tool's report, checked against the voltage of every
# supply pin, where the place of the worst one is taken from. The worst drop at the watched
# instances is reported beside it and not judged.
proc analyze {case tag net watched total} {
    set voltages $::report_dir/$tag.$net.voltage.csv
    set faults $::report_dir/$tag.$net.faults.txt
    file delete -force $voltages $faults
    tee -variable report [list analyze_power_grid -net $net -vsrc $::stem.$net.vsrc \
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
    # the report gives three digits
    if {abs($total_power - $total) > 0.01 * $total} {
        error "ir: $case $net: the tool took [format %.4g $total_power] W of the table's [format %.4g $total] W"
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
        if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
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
    puts [format "ir: %s %s %s %.2f%% %.2f mV at %.1f mW, %s the limit of %.2f%%, worst at %s" $case $::corner $net \
        $pct [expr {1e3 * $worst}] [expr {1e3 * $total_power}] $verdict $::limit_pct $worst_place]
    if {[llength $watched] > 0} {
        if {$worst_watched < 0.0} {
            error "ir: $case $net: no pins of [lindex $watched 0] in $voltages"
        }
        puts [format "ir: %s %s %s %.2f%% %.2f mV at the working macros, worst at %s" $case $::corner $net \
            [expr {100.0 * $worst_watched / $::supply}] [expr {1e3 * $worst_watched}] $watched_place]
    }
    lappend ::results [list $case $net $pct $verdict]
}

set results {}
set index 0
foreach case $cases {
    lassign $case tag title watched
    set total 0.0
    # the analysis's own command takes the instance itself, which spares 880,000 name lookups a case
    foreach {inst watts} $powers {
        set value [lindex $watts $index]
        psm::set_inst_power $inst [sta::cmd_scene] $value
        set total [expr {$total + $value}]
    }
    foreach net {VDD VSS} {
        analyze $title $tag $net [split $watched { }] $total
    }
    incr index
}

# a drop over the limit fails the run once every case has been reported
set over 0
foreach result $results {
    if {[lindex $result 3] == "over"} {
        incr over
    }
}
if {$over > 0} {
    error "ir: $over of [llength $results] analyses over the limit of $limit_pct%"
}
