# Cells of the start layout keep their names and places through the ECO. Fillers are taken out where new
# cells may go and put back afterwards, all but those that a new or changed cell overlaps.
proc read_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $names {}]
}

proc write_list {path names} {
    set channel [open $path w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc is_filler {inst} {
    return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

# place, orientation, status and cell of every instance
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
            [[$inst getMaster] getName]]
    }
    return $states
}

# fillers that touch the windows, or every filler if none is given
proc fill_take_out {windows} {
    set entries {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst] || ([llength $windows] > 0 && ![overlaps [box_of $inst] $windows])} {
            continue
        }
        lappend entries [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $entries
}

# the fillers back in their places, but for those under the given boxes; returns the names left out
proc fill_put_back {entries boxes} {
    set block [ord::get_db_block]
    set left_out {}
    foreach entry $entries {
        lassign $entry name master location orient status
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        if {[overlaps [box_of $inst] $boxes]} {
            lappend left_out $name
            odb::dbInst_destroy $inst
        }
    }
    return $left_out
}

# new fillers in the gaps that are left; returns their names
proc fill_gaps {prefix} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    filler_placement -prefix $prefix $::fill_cells
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    return $added
}

# Cells are LOCKED around detailed_placement, so that it moves only the others; their own status
# comes back after it.
proc place_others {states} {
    set block [ord::get_db_block]
    set locked [dict create]
    dict for {name state} $states {
        set inst [$block findInst $name]
        if {$inst != "NULL" && [[$inst getMaster] getName] eq [lindex $state 3]} {
            dict set locked $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $locked {
        [$block findInst $name] setPlacementStatus $status
    }
}

# names of the cells that are new, moved or of another cell since the states were taken, with their boxes
proc changed_cells {states} {
    set names {}
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name] || [lindex [dict get $states $name] 0] ne [$inst getLocation]
            || [lindex [dict get $states $name] 3] ne [[$inst getMaster] getName]} {
            lappend names $name
            lappend boxes [box_of $inst]
        }
    }
    return [list $names $boxes]
}
