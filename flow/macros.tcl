set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macros by master and unit
set template {}
set pool {}
set egress {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master == "fakeregfile_128x64"} {
        lappend egress $inst
    } elseif {$master == "fakeram_256x64" && [string match *template* $name]} {
        lappend template $inst
    } elseif {$master == "fakeram_256x64" && [string match *string* $name]} {
        lappend pool $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: $name ($master) belongs to no unit of the floorplan"
    }
}
if {[llength $template] != 2 || [llength $pool] != 4 || [llength $egress] != 4} {
    error "macros: found [llength $template] template, [llength $pool] string and [llength $egress] egress macros"
}
proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set template [by_name $template]
set pool [by_name $pool]
set egress [by_name $egress]

# The macros' signal pins are 24 nm squares on M4 at one edge. The router reaches a column of them
# cleanly only where their west edges lie 20 nm past an M5 track, so each macro is moved west to that.
proc put {inst x y orient} {
    global m5_track_pitch m5_track_offset macro_pin_offset
    set width [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
    set pin_x [expr {$orient eq "MY" ? $x + $width - 0.024 : $x}]
    set steps [expr {floor(($pin_x - $m5_track_offset - $macro_pin_offset) / $m5_track_pitch + 1e-6)}]
    set x [expr {$x - ($pin_x - ($m5_track_offset + $macro_pin_offset + $steps * $m5_track_pitch))}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set ram [[lindex $template 0] getMaster]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set regfile [[lindex $egress 0] getMaster]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]

# template store in the north-east corner, both facing west; the eastern one's pins face a channel with rows
set template_y [expr {$core_y1 - $ram_height}]
set template_east_x [expr {$core_x1 - $ram_width}]
put [lindex $template 1] $template_east_x $template_y R0
put [lindex $template 0] [expr {$template_east_x - $template_channel - $ram_width}] $template_y R0

# string pool in a column along the east edge under the template store, facing west toward the packer
set y $template_y
foreach inst $pool {
    set y [expr {$y - $macro_gap - $ram_height}]
    if {$y < $core_y0} {
        error "macros: the string pool column does not fit under the template store in a core of [expr {$core_y1 - $core_y0}] um"
    }
    put $inst $template_east_x $y R0
}

# egress buffer in the south-west, two stacks facing each other across the output stage
set west_x [expr {$core_x0 + $egress_west_strip}]
set east_x [expr {$west_x + $regfile_width + $egress_channel}]
set upper_y [expr {$core_y0 + $regfile_height + $macro_gap}]
put [lindex $egress 0] $west_x $core_y0 MY
put [lindex $egress 1] $west_x $upper_y MY
put [lindex $egress 2] $east_x $core_y0 R0
put [lindex $egress 3] $east_x $upper_y R0
