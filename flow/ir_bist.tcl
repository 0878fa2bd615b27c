# The schedule comes from the RTL under analysis. It is read before the database, so that an RTL that does
# not parse fails at once.
set rtl $::env(IR_BIST_RTL)
set channel [open $rtl]
set rtl_text [read $channel]
close $channel
set rtl_sha256 [lindex [exec sha256sum $rtl] 0]

proc rtl_value {name pattern {optional 0}} {
    set found [lsearch -all -inline -regexp [split $::rtl_text \n] "\\mlocalparam\\M.*\\m$name\\s*="]
    if {[llength $found] == 0 && $optional} {
        return ""
    }
    if {[llength $found] == 0} {
        error "ir: $::rtl gives no localparam $name"
    }
    if {[llength $found] > 1} {
        error "ir: $::rtl gives localparam $name [llength $found] times"
    }
    if {![regexp "^\\s*$pattern\\s*(//.*)?\$" [lindex $found 0] -> value]} {
        error "ir: $::rtl: unparsed localparam line: [string trim [lindex $found 0]]"
    }
    return $value
}
proc rtl_bits {name literal width} {
    if {![regexp {^([0-9]+)'b([01_]+)$} $literal -> size digits]
        || $size != $width || [string length [string map {_ {}} $digits]] != $width} {
        error "ir: $::rtl: $name = $literal is not $width bits wide"
    }
    return [lreverse [split [string map {_ {}} $digits] {}]]
}

set single_port [rtl_value SINGLE_PORT {localparam\s+int\s+SINGLE_PORT\s*=\s*([0-9]+)\s*;}]
set two_port [rtl_value TWO_PORT {localparam\s+int\s+TWO_PORT\s*=\s*([0-9]+)\s*;} 1]
set macro_count [rtl_value MACROS {localparam\s+int\s+MACROS\s*=\s*([0-9]+|SINGLE_PORT\s*\+\s*TWO_PORT)\s*;}]
if {![string is digit $macro_count]} {
    if {$two_port == ""} {
        error "ir: $rtl gives no localparam TWO_PORT, which MACROS is built from"
    }
    set macro_count [expr {$single_port + $two_port}]
}
set last_group [rtl_value LAST_GROUP {localparam\s+logic\s+LAST_GROUP\s*=\s*(1'b[01])\s*;}]
set group_literal [rtl_value MACRO_GROUP {localparam\s+logic\s*\[MACROS-1:0\]\s*MACRO_GROUP\s*=\s*([0-9]+'b[01_]+)\s*;}]
set half_literal [rtl_value MACRO_HALF {localparam\s+logic\s*\[MACROS-1:0\]\s*MACRO_HALF\s*=\s*([0-9]+'b[01_]+)\s*;}]
set macro_group [rtl_bits MACRO_GROUP $group_literal $macro_count]
set macro_half [rtl_bits MACRO_HALF $half_literal $macro_count]

# the sets are built by this rule, so any other form of it fails
set selection {selected[m] = (group == MACRO_GROUP[m]) && ((m < SINGLE_PORT) || (address[7] == MACRO_HALF[m]));}
set rules [lmap line [split $rtl_text \n] {string trim [regsub -all {\s+} $line { }]}]
if {[lsearch -exact $rules $selection] < 0} {
    error "ir: $rtl has no selection rule '$selection', which the sets are built from"
}
puts "ir: bist table MACRO_GROUP = $group_literal, MACRO_HALF = $half_literal, SINGLE_PORT = $single_port,\
    MACROS = $macro_count, LAST_GROUP = $last_group, from $rtl sha256 $rtl_sha256"

# One set for each walk and half of the 256-word walk. A walk whose halves work the same macros is one set,
# and an empty set or one equal to an earlier set is dropped.
set sets {}
set seen {}
for {set walk 0} {$walk <= [string index $last_group end]} {incr walk} {
    set halves {}
    foreach side {0 1} {
        set working {}
        for {set index 0} {$index < $macro_count} {incr index} {
            if {[lindex $macro_group $index] == $walk
                && ($index < $single_port || [lindex $macro_half $index] == $side)} {
                lappend working $index
            }
        }
        lappend halves $working
    }
    set number [expr {$walk + 1}]
    if {[lindex $halves 0] == [lindex $halves 1]} {
        set named [list [list bist_$number "" [lindex $halves 0]]]
    } else {
        set named [list [list bist_${number}_low " low" [lindex $halves 0]] \
            [list bist_${number}_high " high" [lindex $halves 1]]]
    }
    foreach entry $named {
        lassign $entry tag suffix working
        if {[llength $working] == 0 || $working in $seen} {
            continue
        }
        lappend seen $working
        lappend sets [list $tag "bist walk $number$suffix ([join $working { }])" $working]
    }
}

source [file join [file dirname [info script]] ir.tcl]

# macros by BIST index
set macros {
    {u_template_store.g_bank[0].u_ram.u_macro}
    {u_template_store.g_bank[1].u_ram.u_macro}
    {u_string_pool.g_bank[0].u_ram.u_macro}
    {u_string_pool.g_bank[1].u_ram.u_macro}
    {u_string_pool.g_bank[2].u_ram.u_macro}
    {u_string_pool.g_bank[3].u_ram.u_macro}
    {u_egress.g_bank[0].u_ram.u_macro}
    {u_egress.g_bank[1].u_ram.u_macro}
    {u_egress.g_bank[2].u_ram.u_macro}
    {u_egress.g_bank[3].u_ram.u_macro}
}
if {[llength $macros] != $macro_count} {
    error "ir: $rtl gives $macro_count macros, the netlist's BIST index [llength $macros]"
}

# A March write counts at twice the specification's read figure, on top of the macro's Liberty power, and
# each working macro adds its share of the BIST logic. An idle macro keeps its Liberty power, which charges
# every clock edge whatever the enable, as sign-off does in the functional case.
set write_factor 2.0
set bist_logic_w 0.1e-3

# The core logic is held idle while BIST owns the macros, so only the clocks switch in the standard cells.
# The BIST logic is spread over the controller's cells.
set_power_activity -global -activity 0
set_power_activity -input -activity 0
set block [ord::get_db_block]
set controller {}
foreach inst [$block getInsts] {
    if {[string match u_mbist.* [$inst getName]]} {
        lappend controller [$inst getName]
    }
}
if {[llength $controller] == 0} {
    error "ir: no cells of the BIST controller u_mbist"
}

set cases {}
foreach set $sets {
    lassign $set tag title working
    set overrides [dict create]
    set watched {}
    set macro_power 0.0
    for {set index 0} {$index < [llength $macros]} {incr index} {
        set name [lindex $macros $index]
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
            error "ir: no macro $name for BIST index $index"
        }
        set master [[$inst getMaster] getName]
        if {($index < $single_port) != ($master == "fakeram_256x64")} {
            error "ir: BIST index $index is $name of $master, which SINGLE_PORT = $single_port of $rtl contradicts"
        }
        set power [cell_power $name total]
        if {$index in $working} {
            set power [expr {$power + $write_factor * [dict get $macro_mw $master] * 1e-3}]
            lappend watched $name
        }
        dict set overrides $name $power
        set macro_power [expr {$macro_power + $power}]
    }
    set share [expr {$bist_logic_w * [llength $working] / [llength $controller]}]
    foreach name $controller {
        dict set overrides [string map {\\ {}} $name] [expr {[cell_power $name total] + $share}]
    }
    puts [format "ir: %s macros %.2f mW, BIST logic %.2f mW" $title [expr {1e3 * $macro_power}] \
        [expr {1e3 * $bist_logic_w * [llength $working]}]]
    lappend cases [list $tag $title $watched $overrides]
}

write_table $report_dir/bist.tsv $cases
