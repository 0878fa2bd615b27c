set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set corner_space 5.0
set edge_reach 3.0
set pin_length 0.2

# tracks of a layer near one edge that no supply wire covers, in um, sorted
proc free_tracks {layer_name edge} {
    global block tech dbu die_width die_height edge_reach
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge == "west"} {
        set tracks [$grid getGridY]
        set window [list 0 0 [expr {int($edge_reach * $dbu)}] [expr {int($die_height * $dbu)}]]
    } else {
        set tracks [$grid getGridX]
        set window [list 0 [expr {int(($die_height - $edge_reach) * $dbu)}] [expr {int($die_width * $dbu)}] [expr {int($die_height * $dbu)}]]
    }
    set keep_out [expr {[$layer getSpacing] + [$layer getWidth]}]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] != $layer} {
                    continue
                }
                lassign $window x0 y0 x1 y1
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                    continue
                }
                if {$edge == "west"} {
                    lappend blocked [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
                } else {
                    lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
                }
            }
        }
    }
    set free {}
    foreach track $tracks {
        set open 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free [expr {$track / double($dbu)}]
        }
    }
    return [lsort -real $free]
}

# places pins in the given order from the start of a span to its end, alternating layers, each on the free track nearest its share
proc place_in_order {ports edge layers start end} {
    set count [llength $ports]
    set step [expr {($end - $start) / double($count)}]
    set tracks {}
    foreach layer $layers {
        dict set tracks $layer [free_tracks $layer $edge]
        dict set last $layer ""
    }
    set previous ""
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set target [expr {$start + $step * ($index + 0.5)}]
        set best ""
        foreach track [dict get $tracks $layer] {
            if {$previous != "" && ($step > 0 ? $track <= $previous : $track >= $previous)} {
                continue
            }
            set same [dict get $last $layer]
            if {$same != "" && abs($track - $same) < 0.1} {
                continue
            }
            if {$best == "" || abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        if {$best == ""} {
            error "pins: no free $layer track for $port on the $edge edge"
        }
        set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
        if {$edge == "west"} {
            place_pin -pin_name $port -layer $layer -location [list [expr {$::pin_length / 2.0}] $best] -pin_size [list $::pin_length $width]
        } else {
            place_pin -pin_name $port -layer $layer -location [list $best [expr {$::die_height - $::pin_length / 2.0}]] -pin_size [list $width $::pin_length]
        }
        dict set last $layer $best
        set previous $best
        incr index
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {($high >= $low) ? ($bit >= $low) : ($bit <= $low)} {incr bit [expr {$high >= $low ? -1 : 1}]} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west edge, north to south: ingress in the upper half, egress in the lower half, each byte lane as keep then data
set ingress {s_axis_tvalid s_axis_tready s_axis_tlast}
set egress {}
for {set lane 31} {$lane >= 0} {incr lane -1} {
    lappend ingress "s_axis_tkeep\[$lane\]" {*}[bus s_axis_tdata [expr {8 * $lane + 7}] [expr {8 * $lane}]]
    lappend egress "m_axis_tkeep\[$lane\]" {*}[bus m_axis_tdata [expr {8 * $lane + 7}] [expr {8 * $lane}]]
}
lappend egress m_axis_tlast m_axis_tvalid m_axis_tready
set middle [expr {$die_height / 2.0}]
place_in_order $ingress west $west_pin_layers [expr {$die_height - $corner_space}] [expr {$middle + $corner_space / 2.0}]
place_in_order $egress west $west_pin_layers [expr {$middle - $corner_space / 2.0}] $corner_space

# north edge, west to east, kept clear of the macros against the north core edge
set north {cfg_clk cfg_rst_n cfg_req cfg_we}
lappend north {*}[bus cfg_addr 7 0] {*}[bus cfg_wdata 31 0] cfg_ack cfg_err {*}[bus cfg_rdata 31 0]
lappend north clk rst_n test_mode scan_en
for {set chain 0} {$chain < 16} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north tck trst_n tms tdi tdo
set north_end [expr {$die_width - $corner_space}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] >= [expr {int($core_top * $dbu)}]} {
        set north_end [expr {min($north_end, [[$inst getBBox] xMin] / double($dbu) - $::macro_halo_x)}]
    }
}
place_in_order $north north $north_pin_layers $corner_space $north_end

# every port has its place
set placed [concat $ingress $egress $north]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] has no place in the pin order"
    }
}
