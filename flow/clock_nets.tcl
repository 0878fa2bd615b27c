# the tree builder puts macros on a tree of their own, which arrives far from the registers' tree;
# the macros' clock pins are therefore cut off before the tree is built and joined to a nearby leaf after it
proc detach_macro_clocks {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net == "NULL"} {
                error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
            }
            lappend pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock tree: [llength $pins] macro clock pins detached"
    return $pins
}

# the net that a tree net hangs from, through the tree's buffers and inverters
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
            return $net
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input == "NULL"} {
            return $net
        }
        set net $input
    }
}

proc attach_macro_clocks {block pins} {
    set roots [dict create]
    foreach pin $pins {
        lassign $pin iterm root_name
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isSequential] || [$master isBlock]} {
                continue
            }
            set clock [$inst findITerm CLK]
            if {$clock == "NULL" || [$clock getNet] == "NULL"} {
                continue
            }
            set net [$clock getNet]
            set name [$net getName]
            if {![dict exists $roots $name]} {
                dict set roots $name [[tree_root $net] getName]
            }
            if {$name eq $root_name || [dict get $roots $name] ne $root_name} {
                continue
            }
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock tree: no leaf of $root_name for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        puts [format "clock tree: %s/%s on %s, %.1f um from its register" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}
