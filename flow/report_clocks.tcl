set flow [file dirname [info script]]
set input 10_final
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/final.spef
}

# register clock pins, and the registers that each interface's ports reach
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
proc port_register_clock_pins {ports} {
    set pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            set cell [get_cells -of_objects $end]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                lappend pins $clock_pin
            }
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

# port budgets count from the mean arrival
set port_groups [dict create \
    clk [get_ports {s_axis_* m_axis_*}] \
    cfg_clk [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}]]
measure design

# the same measure on a damaged copy, which must see one ingress register taken off its leaf and put on the clock's root net
set victim [lindex [port_register_clock_pins [get_ports s_axis_tvalid]] 0]
set iterm [sta::sta_to_db_pin $victim]
$iterm disconnect
$iterm connect [[ord::get_db_block] findNet clk]
set damaged [measure damaged]
if {$damaged < 100.0} {
    error "clocks: a port register on the root net was not seen ($damaged ps from the mean)"
}
puts [format "clocks: the damaged copy shows a port register %.1f ps from the mean" $damaged]
