set flow [file dirname [info script]]
set input 3_place
source $flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# json text for the chain description, with names spelled as in the netlist, without the database's escapes
proc json_string {text} {
    set text [string map {\\ {}} $text]
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_object {args} {
    return "{[join [lmap {key value} $args {format {"%s": %s} $key $value}] {, }]}"
}
proc json_array {args} {
    return "\[[join $args {, }]\]"
}

# scan flops as the floorplan stage marked them, where global placement left them
set flops [dict create]
set unmarked 0
foreach inst [$block getInsts] {
    set clock [odb::dbStringProperty_find $inst scan_clock]
    if {$clock == "NULL"} {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr unmarked
        }
        continue
    }
    if {[[odb::dbStringProperty_find $inst scan_edge] getValue] != "rise"} {
        error "scan: [$inst getName] is a falling-edge flop, which the chains do not order"
    }
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [dict create inst $inst clock [$clock getValue] \
        capture [[odb::dbIntProperty_find $inst scan_capture] getValue] \
        x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}]]
}
if {$unmarked > 0} {
    error "scan: $unmarked scan flops carry no clock mark from the floorplan stage"
}
set flop_count [dict size $flops]
puts "scan: $flop_count flops in $scan_chains chains"

# synchronizer pairs
# A first stage may feed nothing but its second stage, so each pair stays whole in a chain and any lockup latch
# follows the second stage. Pairs are found by name and confirmed by tracing the second stage's data back.
set units [dict create]
set seconds [dict create]
dict for {name flop} $flops {
    if {![regexp {^(.*)\.meta(\$.*)?$} $name -> path suffix]} {
        continue
    }
    set second "$path.q$suffix"
    if {![dict exists $flops $second] || [dict get $flops $second clock] != [dict get $flop clock]} {
        error "scan: synchronizer stage $name has no second stage $second on the chains of its clock"
    }
    set net [[[dict get $flops $second inst] findITerm D] getNet]
    set source ""
    while {$net != "NULL" && $source == ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == ""} {
            break
        }
        if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set source [$driver getName]
        }
    }
    if {$source != $name} {
        error "scan: $second takes its data from '$source', not from the first stage $name"
    }
    dict set units $name [list $name $second]
    dict set seconds $second $name
}
set pairs [dict size $units]
dict for {name flop} $flops {
    if {![dict exists $units $name] && ![dict exists $seconds $name]} {
        dict set units $name [list $name]
    }
}
puts "scan: $pairs synchronizer pairs kept whole"

# segments: the units of one clock inside one tile of the core, in a serpentine over bands of eight rows,
# where a unit is a flop or a synchronizer pair placed by its first stage
proc make_segments {columns rows} {
    global flops units core_x0 core_y0 core_width core_height
    set tiles [dict create]
    dict for {name unit} $units {
        set flop [dict get $flops $name]
        set column [expr {min($columns - 1, int(([dict get $flop x] - $core_x0) / $core_width * $columns))}]
        set row [expr {min($rows - 1, int(([dict get $flop y] - $core_y0) / $core_height * $rows))}]
        set band [expr {int(([dict get $flop y] - $core_y0) / 2.16)}]
        set x [dict get $flop x]
        dict lappend tiles [list $column $row [dict get $flop clock]] [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set segments {}
    dict for {key members} $tiles {
        set order [lmap member [lsort -index 0 -integer [lsort -index 1 -real $members]] {lindex $member 2}]
        lappend segments [dict create clock [lindex $key 2] units $order length [llength [concat {*}$order]]]
    }
    return $segments
}

proc spread {lengths} {
    return [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
}

# Segments go to chains by the modified largest-processing-time method of "A New Test Technique of SOC Test
# Based on Embedded Cores for Reducing SOC Test Time" (sections II and III): largest first onto the shortest chain,
# then pairwise exchanges with the longest chain; an exchange with the shortest chain, or with nothing, is also tried.
proc assign {segments count} {
    set order [lsort -decreasing -command {apply {{a b} {expr {[dict get $a length] - [dict get $b length]}}}} $segments]
    set chains [lrepeat $count {}]
    set lengths [lrepeat $count 0]
    foreach segment $order {
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lset chains $shortest [concat [lindex $chains $shortest] [list $segment]]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + [dict get $segment length]}]
    }
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $count}]
    while {1} {
        set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        set best_gain 0.0
        set best {}
        foreach k [list $longest $shortest] {
            for {set i 0} {$i < $count} {incr i} {
                if {$i == $k} {
                    continue
                }
                set before [expr {([lindex $lengths $k] - $mean) ** 2 + ([lindex $lengths $i] - $mean) ** 2}]
                set a_index 0
                foreach a [concat [lindex $chains $k] [list {}]] {
                    set a_length [expr {[llength $a] == 0 ? 0 : [dict get $a length]}]
                    set b_index 0
                    foreach b [concat [lindex $chains $i] [list {}]] {
                        set b_length [expr {[llength $b] == 0 ? 0 : [dict get $b length]}]
                        set move [expr {$a_length - $b_length}]
                        set after [expr {([lindex $lengths $k] - $move - $mean) ** 2 + ([lindex $lengths $i] + $move - $mean) ** 2}]
                        if {$before - $after > $best_gain + 1e-9} {
                            set best_gain [expr {$before - $after}]
                            set best [list $k $a_index $i $b_index $move]
                        }
                        incr b_index
                    }
                    incr a_index
                }
            }
        }
        if {$best == {}} {
            break
        }
        lassign $best k a_index i b_index move
        set from [lindex $chains $k]
        set to [lindex $chains $i]
        set a [lindex $from $a_index]
        set b [lindex $to $b_index]
        set from [lreplace $from $a_index $a_index {*}[expr {[llength $b] == 0 ? {} : [list $b]}]]
        set to [lreplace $to $b_index $b_index {*}[expr {[llength $a] == 0 ? {} : [list $a]}]]
        lset chains $k $from
        lset chains $i $to
        lset lengths $k [expr {[lindex $lengths $k] - $move}]
        lset lengths $i [expr {[lindex $lengths $i] + $move}]
    }
    return [list $chains $lengths]
}

# tiles are made finer until the chains balance to half the allowed spread, or the best grid is taken
set best ""
for {set columns 6} {$columns <= 24} {incr columns 2} {
    set rows [expr {round($columns * $core_height / $core_width)}]
    set segments [make_segments $columns $rows]
    lassign [assign $segments $scan_chains] grid_chains grid_lengths
    puts "scan: [llength $segments] segments on a $columns x $rows grid, chains of [tcl::mathfunc::min {*}$grid_lengths] to [tcl::mathfunc::max {*}$grid_lengths] flops"
    if {$best == "" || [spread $grid_lengths] < $best} {
        set best [spread $grid_lengths]
        set chains $grid_chains
        set lengths $grid_lengths
    }
    if {$best <= $scan_balance / 2} {
        break
    }
}
if {$best > $scan_balance} {
    error "scan: no balance within $scan_balance flops"
}

# scan ports
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
        error "scan: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc pin_location {name} {
    global block dbu
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc flop_point {name} {
    global flops
    return [list [dict get $flops $name x] [dict get $flops $name y]]
}

# chain order: segments of one clock together, each clock's nearest-neighbour walk starting nearest the scan input;
# a segment walked backwards reverses its units, never the stages inside a pair
proc order_chain {segments start} {
    set groups [dict create]
    foreach segment $segments {
        dict lappend groups [dict get $segment clock] $segment
    }
    set order {}
    set here $start
    while {[dict size $groups] > 0} {
        set best_clock ""
        set best_distance ""
        dict for {clock members} $groups {
            foreach segment $members {
                foreach end {0 end} {
                    set d [distance $here [flop_point [lindex [dict get $segment units] $end 0]]]
                    if {$best_distance == "" || $d < $best_distance} {
                        set best_distance $d
                        set best_clock $clock
                    }
                }
            }
        }
        set members [dict get $groups $best_clock]
        dict unset groups $best_clock
        while {[llength $members] > 0} {
            set best_index 0
            set best_distance ""
            set reverse 0
            set index 0
            foreach segment $members {
                set first [distance $here [flop_point [lindex [dict get $segment units] 0 0]]]
                set last [distance $here [flop_point [lindex [dict get $segment units] end 0]]]
                foreach {d flip} [list $first 0 $last 1] {
                    if {$best_distance == "" || $d < $best_distance} {
                        set best_distance $d
                        set best_index $index
                        set reverse $flip
                    }
                }
                incr index
            }
            set walk [dict get [lindex $members $best_index] units]
            if {$reverse} {
                set walk [lreverse $walk]
            }
            lappend order {*}$walk
            set here [flop_point [lindex $walk end end]]
            set members [lreplace $members $best_index $best_index]
        }
    }
    return $order
}

# a chain never ends on a flop that captures a port or another clock; whole units move to the end
proc fix_tail {order} {
    global flops
    set tail [lindex $order end end]
    if {![dict get $flops $tail capture]} {
        return $order
    }
    set clock [dict get $flops $tail clock]
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set unit [lindex $order $index]
        set name [lindex $unit end]
        if {[dict get $flops $name clock] != $clock} {
            break
        }
        if {![dict get $flops $name capture]} {
            return [concat [lreplace $order $index $index] [list $unit]]
        }
    }

    # a last clock run of capture flops alone moves to the front, which keeps the number of clock changes
    if {$index < 0} {
        error "scan: chain ending on $tail has no unit to end on instead"
    }
    return [fix_tail [concat [lrange $order [expr {$index + 1}] end] [lrange $order 0 $index]]]
}

set scan_en [port_net scan_en]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set descriptions {}
set lockup_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [concat {*}[fix_tail [order_chain [lindex $chains $chain] [pin_location "scan_in\[$chain\]"]]]]
    set previous [port_net "scan_in\[$chain\]"]
    set previous_clock ""
    set previous_flop ""
    set elements {}
    set segments {}
    foreach name $order {
        set flop [dict get $flops $name]
        set inst [dict get $flop inst]
        set clock [dict get $flop clock]

        # lockup latch, open while the launching clock is low, so the next clock's flop sees the data half a cycle later
        if {$previous_clock != "" && $clock != $previous_clock} {
            set launch [dict get $flops $previous_flop inst]
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockup_count]
            set latch_net [odb::dbNet_create $block scan_lockup_out_$lockup_count]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            lappend elements [json_object name [json_string [$latch getName]] kind [json_string lockup] \
                clock [json_string $previous_clock] inverts false]
            set previous $latch_net
            incr lockup_count
        }
        if {$clock != $previous_clock} {
            lappend segments [list $clock 0]
        }
        lset segments end 1 [expr {[lindex $segments end 1] + 1}]

        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        set output [[$inst findITerm QN] getNet]
        if {$output == "NULL"} {
            set output [odb::dbNet_create $block scan_out_of_$name]
            [$inst findITerm QN] connect $output
        }
        lappend elements [json_object name [json_string $name] kind [json_string flop] \
            clock [json_string $clock] inverts true capture [expr {[dict get $flop capture] ? true : false}]]
        set previous $output
        set previous_clock $clock
        set previous_flop $name
    }

    # scan output gated by scan_en, in place of the constant the RTL leaves there
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set idle 1
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
                set idle 0
            }
        }
        if {$idle} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $scan_en
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[dict get $flops $previous_flop inst] getLocation]
    $gate setPlacementStatus PLACED
    lappend elements [json_object name [json_string [$gate getName]] kind [json_string output_gate] \
        clock [json_string $previous_clock] inverts false]

    set length [llength $order]
    lappend descriptions [json_object \
        index $chain \
        scan_in [json_string "scan_in\[$chain\]"] \
        scan_out [json_string "scan_out\[$chain\]"] \
        length $length \
        lockups [expr {[llength $segments] - 1}] \
        inverted [expr {$length % 2 ? true : false}] \
        segments [json_array {*}[lmap segment $segments {json_object clock [json_string [lindex $segment 0]] length [lindex $segment 1]}]] \
        elements [json_array {*}$elements]]
    lappend summary [list $chain $length $segments]
}

# tie cells left without loads once the scan outputs are gated
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL"} {
                continue
            }
            if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# scan_en tree: leaf buffers over tiles of about 24 loads, a middle level of about 16 leaves, one root at the port
proc buffer_level {sinks fanout master prefix} {
    global block core_x0 core_y0 core_width core_height
    set tile [expr {sqrt($core_width * $core_height * $fanout / double([llength $sinks]))}]
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend groups [list [expr {int(($x - $core_x0) / $tile)}] [expr {int(($y - $core_y0) / $tile)}]] $sink
    }
    set drivers {}
    set count 0
    dict for {key members} $groups {
        set members [lsort -index 1 -real $members]
        set parts [expr {int(ceil([llength $members] / double($fanout)))}]
        set size [expr {int(ceil([llength $members] / double($parts)))}]
        for {set start 0} {$start < [llength $members]} {incr start $size} {
            set part [lrange $members $start [expr {$start + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
            set buffer [odb::dbInst_create $block $master ${prefix}_$count]
            set net [odb::dbNet_create $block ${prefix}_net_$count]
            [$buffer findITerm Y] connect $net
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
            $buffer setPlacementStatus PLACED
            lappend drivers [list [$buffer findITerm A] $x $y]
            incr count
        }
    }
    return $drivers
}
set sinks {}
foreach iterm [$scan_en getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set leaves [buffer_level $sinks 24 [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_leaf]
set middles [buffer_level $leaves 16 [$db findMaster BUFx8_ASAP7_75t_R] scan_enable_middle]
set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_R] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm A] connect $scan_en
[$root findITerm Y] connect $root_net
foreach middle $middles {
    [lindex $middle 0] connect $root_net
}
lassign [pin_location scan_en] x y
$root setLocation [expr {int($x * $dbu)}] [expr {int(($y - 2.0) * $dbu)}]
$root setPlacementStatus PLACED
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
puts "scan: scan_en drives [llength $sinks] pins through [llength $leaves] leaf and [llength $middles] middle buffers"

# chain description of the stitched order; the final order and its description follow the clock tree
set lengths [lmap entry $summary {lindex $entry 1}]
set description [open $::env(FLOW_DIR)/scan_chains.json w]
puts $description [json_object \
    design [json_string [$block getName]] \
    generator [json_string "flow/scan_stitch.tcl"] \
    chains_count $scan_chains \
    flops $flop_count \
    lockups $lockup_count \
    shortest [tcl::mathfunc::min {*}$lengths] \
    longest [tcl::mathfunc::max {*}$lengths] \
    chains [json_array {*}$descriptions]]
close $description

# re-placement with the chains and the new cells
source $flow/supplies.tcl
global_placement -incremental -timing_driven -density $place_density

write_db $::env(FLOW_DIR)/4_scan_stitch.odb
