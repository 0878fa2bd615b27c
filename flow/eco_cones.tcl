set flow [file dirname [info script]]
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_START)
source $flow/libraries.tcl
source $flow/eco_fill.tcl
set block [ord::get_db_block]

# the start layout's cells, against which the last stage counts what the ECO changed
set channel [open $::env(FLOW_DIR)/eco_start.cells w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

# the edit's commands
set added {}
set old_nets {}
set touched [dict create]

proc eco_instance {name} {
    set inst [$::block findInst $name]
    if {$inst == "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst == "NULL"} {
        error "eco: the database has no instance $name"
    }
    return $inst
}

proc eco_cell {name master} {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell == "NULL"} {
        error "eco: no cell $master"
    }
    if {[$::block findInst $name] != "NULL"} {
        error "eco: the database has an instance $name already"
    }
    odb::dbInst_create $::block $library_cell $name
    lappend ::added $name
}

proc eco_net {name} {
    if {[$::block findNet $name] != "NULL"} {
        error "eco: the database has a net $name already"
    }
    odb::dbNet_create $::block $name
    dict set ::touched $name 1
}

# the database's net of a cone input: a new net, an instance's output, a port or a constant
proc eco_source {kind args} {
    switch $kind {
        new {
            set net [$::block findNet [lindex $args 0]]
        }
        instance {
            lassign $args name pin
            set iterm [[eco_instance $name] findITerm $pin]
            if {$iterm == "NULL"} {
                error "eco: $name has no pin $pin"
            }
            set net [$iterm getNet]
        }
        port {
            set name [lindex $args 0]
            set bterm [$::block findBTerm $name]
            if {$bterm == "NULL"} {
                set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
            }
            if {$bterm == "NULL"} {
                error "eco: the database has no port $name"
            }
            set net [$bterm getNet]
        }
        constant {
            set net [eco_constant [lindex $args 0]]
        }
        default {
            error "eco: unknown source $kind"
        }
    }
    if {$net == "NULL"} {
        error "eco: no net at the source $kind $args"
    }
    dict set ::touched [$net getName] 1
    return $net
}

# one tie cell for each constant, placed like the cone's other cells
proc eco_constant {value} {
    set name "$::env(ECO_PREFIX)tie$value"
    set net [$::block findNet $name]
    if {$net == "NULL"} {
        eco_cell $name [dict get {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R} $value]
        eco_net $name
        set net [$::block findNet $name]
        [[$::block findInst $name] findITerm [dict get {0 L 1 H} $value]] connect $net
    }
    return $net
}

proc eco_connect {name pin kind args} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm == "NULL"} {
        error "eco: $name has no pin $pin"
    }
    $iterm connect [eco_source $kind {*}$args]
}

# a changed register's pin taken off its old cone and onto the new one
proc eco_move {name pin kind args} {
    set iterm [[eco_instance $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old == "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    dict set ::touched [$old getName] 1
    lappend ::old_nets [$old getName]
    $iterm disconnect
    $iterm connect [eco_source $kind {*}$args]
}

source $::env(ECO_EDIT)

# Gates left without load go, back through their inputs. Registers, macros, the cells that drive
# ports or clocks, and physical cells stay.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $::physical_cells [$master getName]] >= 0} {
        return 0
    }
    set library_cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $library_cell] == 0 || [get_property [lindex $library_cell 0] is_sequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net != "NULL" && ([loads $net] > 0 || [$net getSigType] eq "CLOCK")} {
            return 0
        }
    }
    return 1
}

set removed {}
set removed_nets {}
set queue [lsort -unique $old_nets]
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net == "NULL" || [loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![removable $inst]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {[$pin isInputSignal] && $input != "NULL" && ![$input isSpecial]} {
                lappend queue [$input getName]
                dict set touched [$input getName] 1
            }
        }
        foreach pin [$inst getITerms] {
            set output [$pin getNet]
            if {[$pin isOutputSignal] && $output != "NULL"} {
                lappend removed_nets [$output getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach name [lsort -unique $removed_nets] {
        set dead [$block findNet $name]
        if {$dead != "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
            odb::dbNet_destroy $dead
        }
    }
}

# nets whose pins changed, for the route
set changed_nets {}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] != "NULL"} {
        lappend changed_nets $name
    }
}
set removed_nets [lsort -unique $removed_nets]

write_list $::env(FLOW_DIR)/eco_cones.added $added
write_list $::env(FLOW_DIR)/eco_cones.removed $removed
write_list $::env(FLOW_DIR)/eco_cones.nets $changed_nets
write_db $::env(FLOW_DIR)/eco_cones.odb

puts "eco cones: [llength $added] cells added, [llength $removed] removed, [llength $old_nets] register pins moved,\
[llength $changed_nets] nets changed, [llength $removed_nets] nets removed"
