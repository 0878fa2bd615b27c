set flow [file dirname [info script]]
set input eco_cones
source $flow/load.tcl
source $flow/eco_fill.tcl
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set added [read_list $::env(FLOW_DIR)/eco_cones.added]
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name [$block findInst $name]
}

# Start points: each new cell goes to the mean of what it connects to, the drivers of its inputs and the
# loads of its output. Of a net from the old design only the driver counts, since its other loads lie
# anywhere on the die. The new cells' places are found together, over a few rounds.
set anchors [dict create]
foreach name $added {
    set inst [dict get $new_cells $name]
    set fixed {}
    set linked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst == $inst} {
                continue
            }
            set other_name [$other_inst getName]
            set wanted [expr {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {!$wanted} {
                continue
            }
            if {[dict exists $new_cells $other_name]} {
                lappend linked $other_name
            } else {
                lappend fixed [center $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    dict set anchors $name [list $fixed $linked]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    foreach name $added {
        lassign [dict get $anchors $name] fixed linked
        set points $fixed
        foreach other $linked {
            if {[dict exists $places $other]} {
                lappend points [dict get $places $other]
            }
        }
        if {[llength $points] > 0} {
            dict set next $name [mean $points]
        }
    }
    set places $next
}
foreach name $added {
    if {![dict exists $places $name]} {
        error "eco place: $name is not linked to any placed cell"
    }
}

# Fillers go only around the start points, 2.16 um to each side and four rows up and down, which is
# far more room than a new cell takes, so that legalization finds a site near each.
set dbu [$block getDbUnitsPerMicron]
set window_x [expr {round(2.16 * $dbu)}]
set window_y [expr {round(1.08 * $dbu)}]
set windows {}
dict for {name place} $places {
    lassign $place x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
set taken_out [fill_take_out $windows]

# the new cells alone are legalized
set states [cell_states]
dict for {name place} $places {
    lassign $place x y
    set inst [dict get $new_cells $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
place_others [dict remove $states {*}$added]
lassign [changed_cells $states] changed boxes
set moved {}
foreach name $changed {
    if {![dict exists $new_cells $name]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "eco place: [llength $moved] cells of the old design moved or changed, among them [lrange $moved 0 4]"
}

set filler_removed [fill_put_back $taken_out $boxes]
set filler_added [fill_gaps "$::env(ECO_PREFIX)fill_"]
source $flow/supplies.tcl
check_placement -verbose

foreach name $added {
    lassign [dict get $places $name] x y
    lassign [center [dict get $new_cells $name]] cx cy
    puts [format "eco place: %s at %.2f %.2f um, %.2f um from its start point" $name [expr {$cx / $dbu}] \
        [expr {$cy / $dbu}] [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]]
}

write_list $::env(FLOW_DIR)/eco_place.removed $filler_removed
write_list $::env(FLOW_DIR)/eco_place.added $filler_added
write_db $::env(FLOW_DIR)/eco_place.odb
puts "eco place: [llength $added] cells placed, [llength $taken_out] fillers taken out and [llength $filler_removed] of\
them left out, [llength $filler_added] fillers added, [llength $moved] cells moved"
