set block [ord::get_db_block]
set db [ord::get_db]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver == ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# port or register behind a data pin, through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver == ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {}
}

# registers and their clocks
set scan_clocks {clk cfg_clk}
set registers {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DH|DL|ASYNC)} $master]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock == ""} {
        error "scan: no clock port found behind [$inst getName] ($master)"
    }
    dict set clock_of [$inst getName] $clock
    if {$clock in $scan_clocks} {
        lappend registers $inst
    }
}

# swap for the scan twin of the same size and flavour
set swapped 0
set inverted 0
foreach inst $registers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(\w+)$} $master -> edge qn size flavour]} {
        error "scan: $name ($master) in the [dict get $clock_of $name] domain has no scan twin"
    }

    # a capture register takes its data straight from a port or from another clock
    set capture 0
    set source [data_source [$inst findITerm D]]
    if {[lindex $source 0] == "port"} {
        set capture 1
    } elseif {[lindex $source 0] == "inst"} {
        set source_name [[lindex $source 1] getName]
        if {[dict exists $clock_of $source_name] && [dict get $clock_of $source_name] != [dict get $clock_of $name]} {
            set capture 1
        }
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect [dict get $pins CLK]

    # the scan flops have only QN, so a Q register keeps its value through an inverter at D
    if {$qn == "N"} {
        [$scan findITerm D] connect [dict get $pins D]
        [$scan findITerm QN] connect [dict get $pins QN]
    } else {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] scan_d_inverter_$inverted]
        set net [odb::dbNet_create $block scan_d_inverter_out_$inverted]
        [$inverter findITerm A] connect [dict get $pins D]
        [$inverter findITerm Y] connect $net
        [$scan findITerm D] connect $net
        [$scan findITerm QN] connect [dict get $pins Q]
        incr inverted
    }

    odb::dbStringProperty_create $scan scan_clock [dict get $clock_of $name]
    odb::dbStringProperty_create $scan scan_edge [expr {$edge == "H" ? "rise" : "fall"}]
    odb::dbIntProperty_create $scan scan_capture $capture
    incr swapped
}
puts "scan: $swapped registers swapped for scan flops, $inverted of them behind a data inverter"
