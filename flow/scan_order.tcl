set flow [file dirname [info script]]
set input 6_cts
set ::clock_tree_built 1
source $flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# scan inputs of the chain elements: flops, lockup latches and the scan_out gates
proc scan_input {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    return [expr {($pin == "SI" && [string match SDF* $master])
        || ($pin == "D" && [string match scan_lockup_* [$inst getName]])
        || ($pin == "B" && [string match scan_out_gate_* [$inst getName]])}]
}

proc output_net {iterm} {
    foreach candidate [[$iterm getInst] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getNet]
        }
    }
    return "NULL"
}

# scan inputs that a net reaches, directly or through buffers and inverters, each with the cells on its way
proc reach {net {path {}}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[scan_input $iterm]} {
            lappend found [list $iterm $path]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set next [output_net $iterm]
            if {$next != "NULL"} {
                lappend found {*}[reach $next [concat $path [list [$iterm getInst]]]]
            }
        }
    }
    return $found
}

proc inversions {path} {
    return [llength [lsearch -all -glob [lmap cell $path {[$cell getMaster] getName}] *INV*]]
}

# chains as stitched, traced from the scan inputs; the cells between elements are noted, since the repair
# after the clock tree padded scan inputs for the old order
proc trace_chain {chain} {
    global block path_cells
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        set hits [reach $net]
        if {[llength $hits] != 1} {
            error "scan order: chain $chain reaches [llength $hits] scan inputs after [llength $elements] elements"
        }
        lassign [lindex $hits 0] iterm path
        if {[inversions $path] % 2} {
            error "scan order: an odd number of inverters stands before [[$iterm getInst] getName]"
        }
        lappend path_cells {*}$path
        set inst [$iterm getInst]
        lappend elements $inst
        if {[string match scan_out_gate_* [$inst getName]]} {
            return $elements
        }
        set net [output_net $iterm]
    }
}

set path_cells {}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [trace_chain $chain]
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock tree above a leaf, through buffers, inverters and clock gates
set parents [dict create]
proc parent {net} {
    global parents
    if {[dict exists $parents $net]} {
        return [dict get $parents $net]
    }
    set up ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
            set up [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set up [[$inst findITerm CLK] getNet]
        }
    }
    dict set parents $net $up
    return $up
}
proc tree_path {net} {
    set path [list $net]
    while {[set up [parent [lindex $path end]]] != ""} {
        lappend path $up
    }
    return $path
}

# a unit is a flop, or a synchronizer's two stages, which stay together
proc units_of {flops} {
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        if {[regexp {^(.*)\.meta(\$.*)?$} [$inst getName] -> path suffix]} {
            set second [lindex $flops [expr {$index + 1}]]
            if {$second == "" || [$second getName] != "$path.q$suffix"} {
                error "scan order: synchronizer stage [$inst getName] is not followed by its second stage"
            }
            lappend units [list $inst $second]
            incr index
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

set unit_data [dict create]
proc unit_key {unit} {
    return [[lindex $unit 0] getName]
}
proc note_unit {unit} {
    global unit_data
    set first [lindex $unit 0]
    set leaf [[$first findITerm CLK] getNet]
    set pin [get_pins "[$first getName]/CLK"]
    dict set unit_data [unit_key $unit] [dict create leaf $leaf arrival [get_property $pin arrival_min_rise] \
        in [location $first] out [location [lindex $unit end]]]
}
proc unit_get {unit key} {
    global unit_data
    return [dict get $unit_data [unit_key $unit] $key]
}

proc centroid {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        lassign [unit_get $unit in] ux uy
        set x [expr {$x + $ux}]
        set y [expr {$y + $uy}]
    }
    return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# path through the units of one leaf: nearest first from the way in, ending at the unit nearest the way on,
# then shortened by reversing runs of single flops (2-opt)
proc leaf_walk {units here toward} {
    if {[llength $units] == 1} {
        return $units
    }
    set last ""
    set best ""
    foreach unit $units {
        set d [distance $toward [unit_get $unit out]]
        if {$best == "" || $d < $best} {
            set best $d
            set last $unit
        }
    }
    set rest [lsearch -all -inline -not -exact $units $last]
    set walk {}
    while {[llength $rest] > 0} {
        set best ""
        set index 0
        set pick 0
        foreach unit $rest {
            set d [distance $here [unit_get $unit in]]
            if {$best == "" || $d < $best} {
                set best $d
                set pick $index
            }
            incr index
        }
        set unit [lindex $rest $pick]
        lappend walk $unit
        set here [unit_get $unit out]
        set rest [lreplace $rest $pick $pick]
    }
    lappend walk $last
    return [two_opt $walk]
}

proc two_opt {walk} {
    set count [llength $walk]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set a [unit_get [lindex $walk [expr {$i - 1}]] out]
                set b [unit_get [lindex $walk $i] in]
                set c [unit_get [lindex $walk $j] out]
                set d [unit_get [lindex $walk [expr {$j + 1}]] in]
                if {[distance $a $c] + [distance $b $d] + 1e-6 < [distance $a $b] + [distance $c $d]} {
                    set run [lrange $walk $i $j]
                    if {[llength [concat {*}$run]] != [llength $run]} {
                        continue
                    }
                    set walk [lreplace $walk $i $j {*}[lreverse $run]]
                    set improved 1
                }
            }
        }
    }
    return $walk
}

# Order of the units between a fixed first and last unit. Leaves are taken in the order of the clock tree, so
# that consecutive flops share as much of the tree as they can: at each branch the way in goes first, the way
# to the last unit last, and the others follow by distance, each ps of later clock counting as 10 um.
set arrival_weight 10.0
proc order_segment {units first last} {
    global order_state
    set children [dict create]
    set direct [dict create]
    foreach unit $units {
        set path [tree_path [unit_get $unit leaf]]
        dict lappend direct [lindex $path 0] $unit
        foreach child [lrange $path 0 end-1] up [lrange $path 1 end] {
            if {![dict exists $children $up] || $child ni [dict get $children $up]} {
                dict lappend children $up $child
            }
        }
    }
    set order_state [dict create children $children direct $direct \
        first_path [tree_path [unit_get $first leaf]] last_path [tree_path [unit_get $last leaf]] \
        here [unit_get $first out] arrival [unit_get $first arrival] leaves {} under [dict create]]
    set roots {}
    foreach unit $units {
        set root [lindex [tree_path [unit_get $unit leaf]] end]
        if {$root ni $roots} {
            lappend roots $root
        }
    }
    if {[llength $roots] > 1} {
        dict set order_state children roots $roots
        set roots [list roots]
    }
    subtree_units $roots
    visit $roots

    set order {}
    set here [unit_get $first out]
    set leaves [dict get $order_state leaves]
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        set members [dict get $direct [lindex $leaves $index]]
        if {$index + 1 < [llength $leaves]} {
            set toward [centroid [dict get $direct [lindex $leaves [expr {$index + 1}]]]]
        } else {
            set toward [unit_get $last in]
        }
        set walk [leaf_walk $members $here $toward]
        lappend order {*}$walk
        set here [unit_get [lindex $walk end] out]
    }
    return $order
}

proc subtree_units {net} {
    global order_state
    set units {}
    if {[dict exists $order_state direct $net]} {
        set units [dict get $order_state direct $net]
    }
    if {[dict exists $order_state children $net]} {
        foreach child [dict get $order_state children $net] {
            lappend units {*}[subtree_units $child]
        }
    }
    dict set order_state under $net $units
    return $units
}

proc visit {net} {
    global order_state arrival_weight
    set items {}
    if {[dict exists $order_state direct $net]} {
        lappend items [list leaf $net]
    }
    if {[dict exists $order_state children $net]} {
        foreach child [dict get $order_state children $net] {
            lappend items [list tree $child]
        }
    }
    set firsts {}
    set lasts {}
    set free {}
    foreach item $items {
        set on_first [on_path $item $net [dict get $order_state first_path]]
        set on_last [on_path $item $net [dict get $order_state last_path]]
        if {$on_first} {
            lappend firsts $item
        } elseif {$on_last} {
            lappend lasts $item
        } else {
            lappend free $item
        }
    }
    foreach item $firsts {
        take $item
    }
    while {[llength $free] > 0} {
        set best ""
        set pick 0
        set index 0
        foreach item $free {
            lassign $item kind node
            set units [expr {$kind == "leaf" ? [dict get $order_state direct $node] : [dict get $order_state under $node]}]
            set earliest ""
            foreach unit $units {
                set arrival [unit_get $unit arrival]
                if {$earliest == "" || $arrival < $earliest} {
                    set earliest $arrival
                }
            }
            set cost [expr {[distance [dict get $order_state here] [centroid $units]] \
                + $arrival_weight * max(0.0, $earliest - [dict get $order_state arrival])}]
            if {$best == "" || $cost < $best} {
                set best $cost
                set pick $index
            }
            incr index
        }
        take [lindex $free $pick]
        set free [lreplace $free $pick $pick]
    }
    foreach item $lasts {
        take $item
    }
}

# an item lies on a unit's path through the tree when it is the branch towards the unit's leaf, or the leaf itself
proc on_path {item net path} {
    lassign $item kind node
    if {$kind == "tree"} {
        return [expr {$node in $path}]
    }
    return [expr {[lindex $path 0] == $net}]
}

proc take {item} {
    global order_state
    lassign $item kind node
    if {$kind == "tree"} {
        visit $node
        return
    }
    set units [dict get $order_state direct $node]
    dict lappend order_state leaves $node
    dict set order_state here [centroid $units]
    set arrival 0.0
    foreach unit $units {
        set arrival [expr {$arrival + [unit_get $unit arrival]}]
    }
    dict set order_state arrival [expr {$arrival / [llength $units]}]
}

# figures of an order: clock leaf changes and Manhattan length between consecutive flops
proc order_figures {flops} {
    set changes 0
    set length 0.0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        if {[[$a findITerm CLK] getNet] != [[$b findITerm CLK] getNet]} {
            incr changes
        }
        set length [expr {$length + [distance [location $a] [location $b]]}]
    }
    return [list $changes $length]
}

# each run of one clock keeps its first and last unit, so the scan input, the lockup latches and the scan output
# keep their neighbours; the units between are ordered anew
set orders {}
set before [list 0 0.0]
set after [list 0 0.0]
foreach elements $chains {
    set runs {{}}
    foreach inst [lrange $elements 0 end-1] {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend runs $inst {}
        } else {
            lset runs end [concat [lindex $runs end] [list $inst]]
        }
    }
    set order {}
    foreach run $runs {
        if {[llength $run] == 1 && [string match scan_lockup_* [$run getName]]} {
            lappend order $run
            continue
        }
        lassign [order_figures $run] changes length
        set before [list [expr {[lindex $before 0] + $changes}] [expr {[lindex $before 1] + $length}]]
        set units [units_of $run]
        foreach unit $units {
            note_unit $unit
        }
        if {[llength $units] > 2} {
            set first [lindex $units 0]
            set last [lindex $units end]
            set middle [order_segment [lrange $units 1 end-1] $first $last]
            set units [concat [list $first] $middle [list $last]]
        }
        set flops [concat {*}$units]
        if {[lsort $flops] != [lsort $run]} {
            error "scan order: the new order of a run of [llength $run] flops does not hold the same flops"
        }
        lassign [order_figures $flops] changes length
        set after [list [expr {[lindex $after 0] + $changes}] [expr {[lindex $after 1] + $length}]]
        lappend order {*}$flops
    }
    lappend order [lindex $elements end]
    lappend orders $order
}
puts [format "scan order: %d clock leaf changes along the chains, %d before" [lindex $after 0] [lindex $before 0]]
puts [format "scan order: %.0f um between consecutive flops, %.0f um before" [lindex $after 1] [lindex $before 1]]

# scan inputs wired in the new order, each straight to the output of the element before it; the first
# element keeps its way from the scan input port
proc scan_pins {inst} {
    if {[string match scan_lockup_* [$inst getName]]} {
        return [list [$inst findITerm D] [$inst findITerm Q]]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
        return [list [$inst findITerm B] ""]
    }
    return [list [$inst findITerm SI] [$inst findITerm QN]]
}
foreach order $orders {
    set previous ""
    foreach inst $order {
        lassign [scan_pins $inst] iterm output
        if {$previous != "" && [$iterm getNet] != $previous} {
            $iterm disconnect
            $iterm connect $previous
        }
        if {$output != ""} {
            set previous [$output getNet]
        }
    }
}

# cells of the old ways that now drive nothing
set cells [dict create]
foreach cell $path_cells {
    dict set cells [$cell getName] $cell
}
set removed 0
set changed 1
while {$changed} {
    set changed 0
    dict for {name cell} $cells {
        set out [output_net [$cell findITerm A]]
        if {![$cell isDoNotTouch] && [llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1} {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $out
            dict unset cells $name
            incr removed
            set changed 1
        }
    }
}
puts "scan order: $removed buffers and inverters of the old order taken out"

# The new scan wires load the flops' outputs otherwise than the clock tree step saw, so the electrical limits
# and setup in operation are repaired again, as that step left them. The shift mode, which orders the chains,
# gives way to operation's constraints for this.
set constraints [file dirname $::env(FLOW_SDC)]
set shift_period [expr {[get_property [get_clocks clk] period] / 1000.0}]
read_sdc -mode func $constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
source $flow/supplies.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the database must give the new order, with an even number of inverters between elements
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[trace_chain $chain] != [lindex $orders $chain]} {
        error "scan order: chain $chain as wired differs from its new order"
    }
}

write_db $::env(FLOW_DIR)/6_scan_order.odb

# capture clocks of the protocol
read_sdc -mode capture $constraints/capture.sdc
set_mode capture
set capture_period [expr {[get_property [get_clocks clk] period] / 1000.0}]
set register_period [expr {[get_property [get_clocks cfg_clk] period] / 1000.0}]

# chain description for the test team, with names spelled as in the netlist, without the database's escapes
proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_object {args} {
    return "{[join [lmap {key value} $args {format {"%s": %s} $key $value}] {, }]}"
}
proc json_array {args} {
    return "\[[join $args {, }]\]"
}

set pairs 0
set lockup_count 0
set flop_count 0
set descriptions {}
set listing {}
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $orders $chain]
    set elements {}
    set rows {}
    set segments {}
    set clock ""
    set position 0
    foreach inst $order {
        set name [plain $inst]
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend elements [json_object name [json_string $name] kind [json_string lockup] clock [json_string $clock] inverts false]
            lappend rows [format "%8s %-64s %-7s %-8s %-5s %d" "" $name lockup $clock low [expr {$position % 2}]]
            incr lockup_count
            continue
        }
        if {[string match scan_out_gate_* [$inst getName]]} {
            lappend elements [json_object name [json_string $name] kind [json_string output_gate] clock [json_string $clock] inverts false]
            lappend rows [format "%8s %-64s %-7s %-8s %-5s %d" "" $name gate $clock - [expr {$position % 2}]]
            continue
        }
        incr position
        set flop_clock [[odb::dbStringProperty_find $inst scan_clock] getValue]
        set edge [[odb::dbStringProperty_find $inst scan_edge] getValue]
        set capture [[odb::dbIntProperty_find $inst scan_capture] getValue]
        if {$flop_clock != $clock} {
            lappend segments [list $flop_clock 0]
        }
        set clock $flop_clock
        lset segments end 1 [expr {[lindex $segments end 1] + 1}]
        if {[regexp {\.meta(\$.*)?$} $name]} {
            incr pairs
        }
        lappend elements [json_object name [json_string $name] kind [json_string flop] clock [json_string $clock] \
            inverts true capture [expr {$capture ? true : false}]]
        lappend rows [format "%8d %-64s %-7s %-8s %-5s %d" $position $name flop $clock $edge [expr {$position % 2}]]
    }
    incr flop_count $position
    set inverted [expr {$position % 2 ? true : false}]
    lappend descriptions [json_object \
        index $chain \
        scan_in [json_string "scan_in\[$chain\]"] \
        scan_out [json_string "scan_out\[$chain\]"] \
        length $position \
        lockups [expr {[llength $segments] - 1}] \
        inverted $inverted \
        segments [json_array {*}[lmap segment $segments {json_object clock [json_string [lindex $segment 0]] length [lindex $segment 1]}]] \
        elements [json_array {*}$elements]]
    lappend summary [list $chain $position $segments]
    set lockup_text [expr {[llength $segments] == 2 ? "1 lockup latch" : "[expr {[llength $segments] - 1}] lockup latches"}]
    lappend listing "" "Chain $chain" [string repeat - [string length "Chain $chain"]] \
        "scan_in\[$chain\] to scan_out\[$chain\], $position flops, $lockup_text, scan_out [expr {$position % 2 ? {inverted} : {not inverted}}]" "" \
        [format "%8s %-64s %-7s %-8s %-5s %s" Position Element Kind Clock Edge Parity] {*}$rows
}
set lengths [lmap entry $summary {lindex $entry 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]

set file [open $::env(FLOW_DIR)/scan_order.json w]
puts $file [json_object \
    design [json_string [$block getName]] \
    generator [json_string "flow/scan_order.tcl"] \
    chains_count $scan_chains \
    flops $flop_count \
    lockups $lockup_count \
    shortest $shortest \
    longest $longest \
    chains [json_array {*}$descriptions]]
close $file

set file [open $::env(FLOW_DIR)/scan_chains.rst w]
puts $file "Scan chains\n===========\n"
puts $file "Generated by flow/scan_order.tcl. Each chain keeps the flops that stitching after the first placement gave it,"
puts $file "in an order by clock leaf that the step takes after the clock tree. Every scan flop passes its scan input to QN"
puts $file "inverted, so a chain of odd length delivers its pattern complemented at ``scan_out``. Lockup latches (DLLx1) sit"
puts $file "at each change of clock. Every synchronizer's first stage is followed directly by its second stage ($pairs pairs).\n"
puts $file "$flop_count flops, $lockup_count lockup latches, chains of $shortest to $longest flops.\n"
set rule "===== ====== ======= ======== ========================================"
puts $file $rule
puts $file "Chain Length Lockups Inverted Segments from scan_in to scan_out"
puts $file $rule
foreach entry $summary {
    lassign $entry chain length segments
    set runs [join [lmap segment $segments {format "%s %d" {*}$segment}] ", "]
    puts $file [format "%-5d %-6d %-7d %-8s %s" $chain $length [expr {[llength $segments] - 1}] [expr {$length % 2 ? "yes" : "no"}] $runs]
}
puts $file $rule
close $file

# the listing, with the protocol that the constraints time
set file [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $file "Scan chains of [$block getName], every element in shift order"
puts $file "Generated by flow/scan_order.tcl, the flow step that sets the order after the clock tree; not to be edited."
puts $file ""
puts $file "Protocol"
puts $file "--------"
puts $file "Operation: test_mode 0, scan_en 0. Shift: test_mode 1, scan_en 1. Capture: test_mode 1, scan_en 0."
puts $file "rst_n and cfg_rst_n are held high and trst_n low through the test, so the TAP stays in Test-Logic-Reset."
puts $file "In test_mode the memory macros are held and the observation flops of their wrappers capture the macro inputs."
puts $file ""
puts $file [format "Shift: clk and cfg_clk come from one waveform of %.0f MHz (period %.1f ns, rising edge at 0 ns, falling" \
    [expr {1000.0 / $shift_period}] $shift_period]
puts $file [format "edge at %.1f ns). scan_in may change from the rising edge to %.1f ns after it, and scan_out is valid from" \
    [expr {$shift_period / 2}] [expr {$shift_period / 2}]]
puts $file [format "%.1f ns after the rising edge to the next rising edge. A load takes %d shift cycles, the longest chain;" \
    [expr {$shift_period / 2}] $longest]
puts $file "a shorter chain takes its first bits as fill. scan_out is forced low while scan_en is low."
puts $file ""
puts $file "Capture: scan_en falls and settles before the first capture edge, since it is static in each mode. clk gives"
puts $file [format "its launch and capture edges at speed, %.1f ns apart (%.1f GHz), and cfg_clk its own %.1f ns apart (%.0f MHz)." \
    $capture_period [expr {1.0 / $capture_period}] $register_period [expr {1000.0 / $register_period}]]
puts $file "The constraints time no hold between clk and cfg_clk in capture, so a capture pulses one of the two clocks, or"
puts $file "the patterns mask the flops that take data from the other clock."
puts $file ""
puts $file "Order of operations: set test_mode high with the resets held, raise scan_en, shift the first load, lower"
puts $file "scan_en, give the capture edges, raise scan_en, and shift the response out while the next load shifts in."
puts $file ""
puts $file "Parity is the number of inversions, modulo 2, from scan_in to the element's output: QN of a flop, Q of a"
puts $file "lockup latch, and scan_out for the gate at the end. Every flop inverts, a lockup latch (DLLx1, open while"
puts $file "its clock is low) and the gate do not. Flops are SDFH scan flops that sample on the rising edge."
puts $file ""
puts $file "$flop_count flops in $scan_chains chains of $shortest to $longest flops, $lockup_count lockup latches."
puts $file [join $listing "\n"]
close $file
puts "scan order: $flop_count flops in $scan_chains chains of $shortest to $longest flops, $lockup_count lockup latches, $pairs synchronizer pairs whole"

