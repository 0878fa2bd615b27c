# The macros' clock pins are sinks of the register tree. Each pin carries 25 fF, as much as some sixty
# register clock pins, so it must hang on a leaf of its own, which the tree builder sizes and balances
# for that load. Register leaves that also drove macro pins broke the clock slew limit.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        incr clock_pins
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver ""
        set others 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            } elseif {[$load getInst] != $inst} {
                incr others
            }
        }
        if {$driver eq "" || $others > 0 || [llength [$net getBTerms]] > 0} {
            error "clock tree: [get_full_name $pin] shares its net [$net getName] with $others other pins"
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getLocation] driver_x driver_y
        puts [format "clock tree: %s on %s, driven by %s %.1f um away" [get_full_name $pin] [$net getName] \
            [[$driver getMaster] getName] [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]]
    }
    if {$clock_pins == 0} {
        error "clock tree: no clock pin found on [$inst getName]"
    }
}
