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

# The kit's RC script stops at M7. M8 and M9 take M7's 0.401 ohm a square, as sign-off's drop check does;
# the extraction rules' 0.336 and 0.356 gave 6 to 9% less drop than sign-off on the same powers.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
set tech [[ord::get_db] getTech]
set resistances {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0.0} {
        error "ir: no resistance for $layer"
    }
    lappend resistances $layer $ohms
}

# the corner and its supply, from the first cell library
set corner $::env(IR_CORNER)
set liberty [lindex $::env(FLOW_LIBS) 0]
if {![string match *_${corner}_* [file tail $liberty]]} {
    error "ir: $liberty is not a library of corner $corner"
}
set channel [open $liberty rb]
if {[file extension $liberty] == ".gz"} {
    zlib push gunzip $channel
}
set header [read $channel 65536]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $header -> supply]} {
    error "ir: $liberty gives no nom_voltage"
}
puts "ir: corner $corner, supply $supply V from [file tail $liberty]"

# the specification's macro powers
proc limit_value {key} {
    set channel [open $::env(IR_LIMITS)]
    set text [read $channel]
    close $channel
    if {![regexp -line "^[string map {. \\.} $key] = (\[0-9.\]+)\$" $text -> value]} {
        error "ir: $::env(IR_LIMITS) gives no $key"
    }
    return $value
}
set macro_mw [dict create]
foreach master {fakeram_256x64 fakeregfile_128x64} {
    dict set macro_mw $master [limit_value macro_mw.$master]
}

proc cell_power {name part} {
    set instance [sta::find_instance $name]
    if {$instance == "NULL" || $instance == ""} {
        error "ir: no instance $name"
    }
    lassign [sta::instance_power $instance [sta::cmd_corner]] internal switching leakage total
    return [set $part]
}

# The grid is solved apart from the timer, so the powers of every case go to a table. Names lose their
# escapes, because the grid reads the routed DEF, whose escaping differs. Each case carries a dict of
# plain instance names to watts that override the timer's total.
proc write_table {file cases} {
    set channel [open $file w]
    puts $channel "corner\t$::corner"
    puts $channel "supply\t$::supply"
    foreach {layer ohms} $::resistances {
        puts $channel "resistance\t$layer\t[format %.6g $ohms]"
    }
    set totals {}
    foreach case $cases {
        lassign $case tag title watched
        puts $channel "case\t$tag\t$title\t[join $watched { }]"
        lappend totals 0.0
    }
    foreach instance [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $instance]]
        set total [lindex [sta::instance_power $instance [sta::cmd_corner]] 3]
        set line [list power $name]
        set index 0
        foreach case $cases {
            set overrides [lindex $case 3]
            set watts [expr {[dict exists $overrides $name] ? [dict get $overrides $name] : $total}]
            lappend line $watts
            lset totals $index [expr {[lindex $totals $index] + $watts}]
            incr index
        }
        puts $channel [join $line \t]
    }
    close $channel
    foreach case $cases total $totals {
        puts [format "ir: %s %.2f mW at %s" [lindex $case 1] [expr {1e3 * $total}] $::corner]
    }
}
