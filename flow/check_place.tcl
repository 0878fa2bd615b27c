# Each check returns its faults, one line each, and leaves the design and constraints as it found them.

# constraints: every warning of the timer while the SDC was read
proc check_constraints {messages} {
    set faults {}
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            lappend faults "sdc: [string trim $line]"
        }
    }
    return $faults
}

# Registers whose clock the mode's case analysis holds constant are not timed in that mode, and
# neither are the endpoints that only they feed. The timer's list of unclocked pins and
# unconstrained endpoints is taken from check_setup and every entry is sorted out below.
proc check_timing_coverage {} {
    set faults {}
    set figures {}

    # held clock pins, by their logic value
    set held {}
    foreach pin [all_registers -clock_pins] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set held [get_full_name $pin] $pin
        }
    }
    set held_registers {}
    foreach name [dict keys $held] {
        dict set held_registers [string range $name 0 [string last / $name]-1] 1
    }

    # gaps as the timer lists them
    tee -quiet -variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock}
    set lists {unclocked {} unconstrained {}}
    set counts {unclocked 0 unconstrained 0}
    set kind ""
    foreach line [split $gaps \n] {
        if {[string trim $line] == ""} {
            continue
        } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
            set kind unclocked
            dict set counts $kind $count
        } elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            set kind unconstrained
            dict set counts $kind $count
        } elseif {$kind != "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend lists $kind $name
        } else {
            lappend faults "timing: check_setup printed a line that this check does not read: $line"
        }
    }
    foreach kind {unclocked unconstrained} {
        if {[llength [dict get $lists $kind]] != [dict get $counts $kind]} {
            lappend faults "timing: check_setup counts [dict get $counts $kind] $kind pins but lists [llength [dict get $lists $kind]]"
        }
    }

    # unclocked pins other than held ones
    set unclocked 0
    foreach name [dict get $lists unclocked] {
        if {![dict exists $held $name]} {
            lappend faults "timing: register clock pin $name has no clock"
            incr unclocked
        }
    }

    # endpoints on held registers, fed only by them, or timed from every source
    set unconstrained 0
    set held_endpoints 0
    set bounded 0
    foreach name [dict get $lists unconstrained] {
        if {[dict exists $held_registers [string range $name 0 [string last / $name]-1]]} {
            incr held_endpoints
            continue
        }
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            lappend faults "timing: check_setup lists $name, which names [llength $pin] pins"
            continue
        }
        set live {}
        set behind 0
        foreach start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
            if {[dict exists $held [get_full_name $start]]} {
                incr behind
            } elseif {[sta::pin_sim_logic_value $start] ni {0 1}} {
                lappend live $start
            }
        }
        if {$behind > 0 && [llength $live] == 0} {
            incr held_endpoints
            continue
        }

        # check_setup also lists endpoints that only a set_max_delay bounds, so each source is asked for its path
        set timed [llength $live]
        foreach start $live {
            set ends [find_timing_paths -from $start -to $pin -path_delay max]
            if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
                set timed 0
                break
            }
        }
        if {$timed} {
            incr bounded
            continue
        }
        lappend faults "timing: endpoint $name is unconstrained"
        incr unconstrained
    }

    # The constant must come from the mode's case analysis. The case of each input, or bus, is taken
    # off in turn to name the ones that hold the clocks, then all at once: a clock that stays
    # constant then is held by the netlist.
    set cased {}
    foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value != "X"} {
            set bus [regsub {\[\d+\]$} [get_full_name $port] ""]
            dict lappend cased $bus [list $port [string map {R rise F fall r rise f fall} $value]]
        }
    }
    set reasons {}
    if {[dict size $held] > 0} {
        dict for {bus settings} $cased {
            foreach setting $settings {
                unset_case_analysis [lindex $setting 0]
            }
            sta::find_logic_constants
            foreach pin [dict values $held] {
                if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                    lappend reasons "$bus = [lsort -unique [lmap setting $settings {lindex $setting 1}]]"
                    break
                }
            }
            foreach setting $settings {
                set_case_analysis [lindex $setting 1] [lindex $setting 0]
            }
        }
        dict for {bus settings} $cased {
            foreach setting $settings {
                unset_case_analysis [lindex $setting 0]
            }
        }
        sta::find_logic_constants
        foreach {name pin} $held {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                lappend faults "timing: clock pin $name is held constant by the netlist, not by case analysis"
            }
        }
        dict for {bus settings} $cased {
            foreach setting $settings {
                set_case_analysis [lindex $setting 1] [lindex $setting 0]
            }
        }
        sta::find_logic_constants
    }
    set reason [expr {[llength $reasons] > 0 ? "clock held by the case analysis of [join $reasons {, }]" : "clock held by the case analysis of several inputs together"}]

    dict set figures unconstrained_endpoints $unconstrained
    dict set figures unclocked_pins $unclocked
    dict set figures held_registers [expr {[dict size $held] > 0 ? "[dict size $held_registers] $reason" : 0}]
    dict set figures held_endpoints $held_endpoints
    dict set figures bounded_endpoints "$bounded timed only by set_max_delay"
    return [list $faults $figures]
}

# macros: placed inside the core, apart, R0 or MY, and with every signal pin on a track of its layer
proc on_tracks {grid horizontal coordinate} {
    set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set i 0} {$i < $patterns} {incr i} {
        lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin count step
        set offset [expr {$coordinate - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
            return 1
        }
    }
    return 0
}

proc check_macros {} {
    set faults {}
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        lappend faults "macros: the design has no macro"
    }

    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "macros: $name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "macros: $name has orientation [$inst getOrient], not R0 or MY"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macros: $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $step != 0 || $y % $step != 0} {
            lappend faults "macros: $name has its origin off the manufacturing grid"
        }
        set off {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set mterm [$iterm getMTerm]
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set grid [$block findTrackGrid $layer]
            set pin [$iterm getBBox]
            set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
            set center [expr {$horizontal ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
            if {$grid == "NULL" || ![on_tracks $grid $horizontal $center]} {
                lappend off [$mterm getName]
            }
        }
        if {[llength $off] > 0} {
            lappend faults "macros: $name has [llength $off] pins off the routing tracks, [lindex $off 0] first"
        }
    }

    foreach first $macros {
        foreach second [lrange $macros [lsearch $macros $first]+1 end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "macros: [$first getName] overlaps [$second getName]"
            }
        }
    }
    return $faults
}

# supplies: every supply pin on a net of its own kind, and every supply net joined in one piece
proc check_supplies {} {
    set faults {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net == "NULL"} {
                lappend faults "supplies: [$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
            } elseif {[$net getSigType] != $type} {
                lappend faults "supplies: [$inst getName] has its $type pin [[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }

    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies [$net getName]
        }
    }
    if {[llength $supplies] == 0} {
        lappend faults "supplies: the design has no supply net"
    }
    foreach net $supplies {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "supplies: check_power_grid -net $net fails: $message"
        }
    }
    return $faults
}
