set flow [file dirname [info script]]
set input [expr {[info exists ::env(FLOW_CLOCK_STAGE)] ? $::env(FLOW_CLOCK_STAGE) : "10_final"}]
set ::clock_tree_built 1
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/$input.odb

# slow and fast for insertion and skew, typical for the clock slew limit
define_corners slow fast typical
foreach corner {slow fast typical} libraries [list $::env(FLOW_LIBS) $::env(FLOW_FAST_LIBS) $::env(FLOW_TYPICAL_LIBS)] {
    foreach liberty $libraries {
        read_liberty -corner $corner $liberty
    }
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# extracted wires on the routed design; before it, the wires that the flow's stages estimate
if {$input eq "10_final"} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $::env(FLOW_DIR)/final.spef
    }
} elseif {[string match 7_* $input]} {
    set_wire_rc -clock -layer M5
    global_route
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# register clock pins, macro clock pins, and the registers that each interface's ports reach
proc clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set found 0
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
                incr found
            }
        }
        if {$found == 0} {
            error "clocks: macro [$inst getName] has no clock pin"
        }
    }
    if {[llength $pins] == 0} {
        error "clocks: no macro clock pin"
    }
    return $pins
}
proc port_register_clock_pins {ports} {
    set pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        lappend pins {*}[register_clock_pins $ends]
    }
    return [lsort -unique $pins]
}
proc register_clock_pins {ends} {
    set pins {}
    foreach end $ends {
        set cell [get_cells -of_objects $end]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} {
            lappend pins $clock_pin
        }
    }
    return [lsort -unique $pins]
}

# a pin whose clock the case analysis holds has no arrival and is left out; a register on the falling
# edge of its clock (the TAP's) counts from that edge
proc arrival {pin corner} {
    set time [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $time] || abs($time) > 1e9} {
        return ""
    }
    set half [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    if {$time > $half} {
        set time [expr {$time - $half}]
    }
    return $time
}
proc arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}
proc spread {times} {
    if {[llength $times] == 0} {
        return "none"
    }
    return [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# insertion delay and skew at each corner, and how far the port registers lie from the mean arrival
proc measure {label} {
    global port_groups
    set spread 0.0
    foreach corner {slow fast} {
        foreach clock {clk cfg_clk tck} {
            set pins [clock_pins $clock]
            if {[llength $pins] == 0} {
                error "clocks: no register of $clock"
            }
            set arrivals [arrivals $pins $corner]
            if {[llength $arrivals] == 0} {
                error "clocks: no register of $clock has an arrival"
            }
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
            puts [format "clocks: %s %-5s %-7s registers %5d (%d held) insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
                $label $corner $clock [llength $arrivals] [expr {[llength $pins] - [llength $arrivals]}] $low $mean $high [expr {$high - $low}]]
            if {![dict exists $port_groups $clock]} {
                continue
            }
            set ports [dict get $port_groups $clock]
            set port_pins [port_register_clock_pins $ports]
            if {[llength $port_pins] == 0} {
                error "clocks: no port register of $clock"
            }
            set worst 0.0
            foreach pin $port_pins {
                set time [arrival $pin $corner]
                if {$time eq ""} {
                    continue
                }
                set distance [expr {abs($time - $mean)}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_pin [get_full_name $pin]
                }
            }
            puts [format "clocks: %s %-5s %-7s port registers %4d, furthest %.1f ps from the mean at %s" \
                $label $corner $clock [llength $port_pins] $worst $worst_pin]
            set spread [expr {max($spread, $worst)}]
        }
    }
    return $spread
}

# each macro clock pin against the registers that launch into its inputs and capture from its outputs;
# a positive skew is the macro's clock arriving later than the register's
proc measure_macros {label} {
    foreach clock_pin [macro_clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            if {$pin eq $clock_pin || [catch {get_timing_edges -from $clock_pin -to $pin} edges] || [llength $edges] == 0} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        if {[llength $inputs] == 0} {
            error "clocks: [get_full_name $clock_pin] times no input of its macro"
        }
        set launching [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
        set capturing {}
        if {[llength $outputs] > 0} {
            set capturing [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]
        }
        foreach corner {slow fast} {
            set macro [arrival $clock_pin $corner]
            if {$macro eq ""} {
                error "clocks: [get_full_name $clock_pin] has no clock arrival"
            }
            set into {}
            foreach time [arrivals $launching $corner] {
                lappend into [expr {$macro - $time}]
            }
            set from {}
            foreach time [arrivals $capturing $corner] {
                lappend from [expr {$macro - $time}]
            }
            if {[llength $into] == 0} {
                error "clocks: no clocked register launches into [get_full_name $clock_pin]"
            }
            puts [format "clocks: %s %-5s macro %s insertion %6.1f ps, skew to %d launching registers %s, to %d capturing registers %s" \
                $label $corner [get_full_name $clock_pin] $macro [llength $into] [spread $into] [llength $from] [spread $from]]
        }
    }
}

# slew at the typical corner on every register and macro clock pin; a pin without a slew never passes
proc typical_slews {pins} {
    set slews [dict create]
    foreach pin $pins {
        tee -quiet -variable text [list report_slews -corner typical $pin]
        if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)\s*$} $text -> rise_low rise_high fall_low fall_high]} {
            error "clocks: no slew read at [get_full_name $pin]: $text"
        }
        dict set slews $pin [expr {max($rise_high, $fall_high)}]
    }
    return $slews
}
proc measure_slews {label} {
    global slew_limit
    set pins [lsort -unique [concat [all_registers -clock_pins] [macro_clock_pins]]]
    set over {}
    set worst 0.0
    foreach {pin slew} [typical_slews $pins] {
        if {[arrival $pin slow] eq ""} {
            error "clocks: [get_full_name $pin] has no clock arrival, so its slew is not known"
        }
        if {$slew > $slew_limit} {
            lappend over $pin
        }
        if {$slew >= $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clocks: %s typical clock slew worst %.1f ps at %s, %d of %d register and macro clock pins over %.0f ps" \
        $label $worst $worst_pin [llength $over] [llength $pins] $slew_limit]
    return [list $over $worst $worst_pin]
}

# port budgets count from the mean arrival
set port_groups [dict create \
    clk [get_ports {s_axis_* m_axis_*}] \
    cfg_clk [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}]]
puts "clocks: $input"
measure design
measure_macros design

# the specification's limit; the case analysis would hold the observation flops' gated clocks, which
# switch in scan, so their slew is taken with test_mode free
set slew_limit 60.0
unset_case_analysis [get_ports test_mode]
set design_slews [measure_slews design]

# the slew measure on a damaged copy, whose first macro clock pin gets the weakest buffer as its driver
set victim [lindex [macro_clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
set driver_master [$driver_inst getMaster]
$driver_inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
lassign [measure_slews damaged] over worst
if {$victim ni $over} {
    error "clocks: [get_full_name $victim] behind the weakest buffer was not seen over the slew limit"
}
puts [format "clocks: the damaged copy shows %s over the slew limit, worst %.1f ps" [get_full_name $victim] $worst]
$driver_inst swapMaster $driver_master

# the insertion measure on a damaged copy, which must see one ingress register taken off its leaf and put on the clock's root net
set_case_analysis 0 [get_ports test_mode]
set victim [lindex [port_register_clock_pins [get_ports s_axis_tvalid]] 0]
set iterm [sta::sta_to_db_pin $victim]
$iterm disconnect
$iterm connect [[ord::get_db_block] findNet clk]
set damaged [measure damaged]
if {$damaged < 100.0} {
    error "clocks: a port register on the root net was not seen ($damaged ps from the mean)"
}
puts [format "clocks: the damaged copy shows a port register %.1f ps from the mean" $damaged]

lassign $design_slews over worst worst_pin
if {[llength $over] > 0} {
    error [format "clocks: %d clock pins over %.0f ps at the typical corner, worst %.1f ps at %s" [llength $over] $slew_limit $worst $worst_pin]
}
