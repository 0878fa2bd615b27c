set flow [file dirname [info script]]
set input 5_place
set case $::env(FLOW_CHECK_CASE)

# a copy of the constraints with the mode file's first port name misspelt
if {$case == "constraints"} {
    set copy $::env(FLOW_DIR)/check_test/constraints
    file delete -force $copy
    file mkdir $copy
    foreach file [glob [file dirname $::env(FLOW_SDC)]/*] {
        file copy $file $copy
    }
    set sdc $copy/[file tail $::env(FLOW_SDC)]
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp {get_ports (\w+)} $text -> port]} {
        error "check test: [file tail $sdc] names no port to misspell"
    }
    set misspelt [string range $port 0 end-2][string index $port end][string index $port end-1]
    regsub "get_ports $port" $text "get_ports $misspelt" text
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    set ::env(FLOW_SDC) $sdc
}

source $flow/load.tcl
source $flow/check_place.tcl

# A damaged input passes the test only when a fault names every one of the given words.
proc expect {damage words faults} {
    foreach fault $faults {
        set found 1
        foreach word $words {
            if {[string first $word $fault] < 0} {
                set found 0
            }
        }
        if {$found} {
            puts "check test: $damage: $fault"
            return
        }
    }
    error "check test: the check misses $damage, with [llength $faults] other faults"
}
proc expect_none {state faults} {
    if {[llength $faults] > 0} {
        error "check test: the check fails on $state: [lindex $faults 0]"
    }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

switch $case {
    constraints {
        expect "port $port misspelt as $misspelt" [list sdc: $misspelt] [check_constraints $sdc_messages]
    }

    macros {
        expect_none "the placed macros" [check_macros]
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros $inst
            }
        }
        set inst [lindex $macros 0]
        set other [lindex $macros 1]
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED

        $inst setLocation [expr {[$core xMax] + 1000}] $y
        expect "$name moved east of the core" [list $name "outside the core"] [check_macros]
        $inst setLocation $x $y

        $inst setLocation {*}[$other getLocation]
        expect "$name moved onto [$other getName]" [list $name [$other getName] overlaps] [check_macros]
        $inst setLocation $x $y

        # half a track of the first signal pin's layer, within the core
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                break
            }
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set shift [expr {[$layer getPitch] / 2}]
        if {[$layer getDirection] == "HORIZONTAL"} {
            set sign [expr {$y - [$core yMin] >= $shift ? -1 : 1}]
            $inst setLocation $x [expr {$y + $sign * $shift}]
        } else {
            set sign [expr {$x - [$core xMin] >= $shift ? -1 : 1}]
            $inst setLocation [expr {$x + $sign * $shift}] $y
        }
        expect "$name moved by half a [$layer getName] track" [list $name "off the routing tracks"] [check_macros]
        $inst setLocation $x $y

        $inst setOrient R180
        expect "$name turned to R180" [list $name R180] [check_macros]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        expect_none "the macros put back" [check_macros]
    }

    supplies {
        expect_none "the placed supplies" [check_supplies]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] == "CORE"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] == "POWER"} {
                        break
                    }
                }
                if {[$iterm getSigType] == "POWER"} {
                    break
                }
            }
        }
        set net [$iterm getNet]
        $iterm disconnect
        expect "the [[$iterm getMTerm] getName] pin of [$inst getName] disconnected" [list [$inst getName] unconnected] [check_supplies]
        $iterm connect $net

        # a piece of the power net that touches nothing, over the middle of a macro where the grid has no shapes
        foreach macro [$block getInsts] {
            if {[[$macro getMaster] isBlock]} {
                break
            }
        }
        set box [$macro getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [$tech findRoutingLayer 3]
        set width [$layer getWidth]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $layer $x $y [expr {$x + $width}] [expr {$y + 10 * $width}] STRIPE
        expect "a stray [$layer getName] shape of [$net getName] over [$macro getName]" [list "check_power_grid -net [$net getName]"] [check_supplies]
        odb::dbSWire_destroy $wire
        expect_none "the supplies put back" [check_supplies]
    }

    clock {
        lassign [check_timing_coverage] faults
        expect_none "the placed design" $faults
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[sta::pin_sim_logic_value $pin] ni {0 1} && ![[[$iterm getInst] getMaster] isBlock]} {
                break
            }
        }
        set name [get_full_name $pin]
        set net [$iterm getNet]
        $iterm disconnect
        lassign [check_timing_coverage] faults
        expect "the clock pin $name disconnected" [list $name "has no clock"] $faults
        $iterm connect $net

        # a clock held by a tie cell rather than by case analysis
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] check_test_tie]
        set tie_net [odb::dbNet_create $block check_test_tie]
        [$tie findITerm L] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        lassign [check_timing_coverage] faults
        expect "the clock pin $name tied low" [list $name "held constant by the netlist"] $faults
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        lassign [check_timing_coverage] faults
        expect_none "the clock put back" $faults
    }

    default {
        error "check test: no case $case"
    }
}
