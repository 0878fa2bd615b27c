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

# groups of the schedule; group 2 works one of two sets of macros in each cycle
set groups {
    {bist_1 1 {0 1 2 3}}
    {bist_2a 2 {4 5 6 7 8}}
    {bist_2b 2 {4 5 9}}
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
foreach group $groups {
    lassign $group tag number working
    set title "bist group $number ([join $working { }])"
    set overrides [dict create]
    set watched {}
    set macro_power 0.0
    for {set index 0} {$index < [llength $macros]} {incr index} {
        set name [lindex $macros $index]
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
            error "ir: no macro $name for BIST index $index"
        }
        set power [cell_power $name total]
        if {$index in $working} {
            set power [expr {$power + $write_factor * [dict get $macro_mw [[$inst getMaster] getName]] * 1e-3}]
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
