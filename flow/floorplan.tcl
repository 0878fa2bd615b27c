set flow [file dirname [info script]]
source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
source $flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design oen

# scan flops first, so that the die is sized for the netlist that is placed
source $flow/scan.tcl

# area to place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# a 2:1 die on a 1.08 um step keeps the core on whole rows and sites, and its edges on the M4 track grid
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
proc make_core {die_width} {
    global core_margin die_aspect
    set die_height [expr {$die_width * $die_aspect}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
proc die_width_for {area} {
    global core_margin die_aspect core_utilization
    set core [expr {$area / $core_utilization}]
    # (w - 2m)(a w - 2m) = core
    set a $die_aspect
    set m $core_margin
    set b [expr {2.0 * $m * (1.0 + $a)}]
    set width [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core))) / (2.0 * $a)}]
    return [expr {1.08 * round($width / 1.08)}]
}

# taps take a share of the core that is found on a first outline
if {$frozen_die_width != ""} {
    set die_width $frozen_die_width
} else {
    set die_width [die_width_for [expr {$cell_area + $macro_area}]]
    make_core $die_width
    source $flow/macros.tcl
    source $flow/taps.tcl
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] == $tap_master} {
            set tap_area [expr {$tap_area + double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
            odb::dbInst_destroy $inst
        }
    }
    set core_box [$block getCoreArea]
    set tap_share [expr {$tap_area * $dbu * $dbu / double([$core_box dx]) / [$core_box dy]}]
    set die_width [die_width_for [expr {($cell_area + $macro_area) / (1.0 - $tap_share / $core_utilization)}]]
}
make_core $die_width
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow/macros.tcl
source $flow/taps.tcl

set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: die %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width [expr {$die_width * $die_aspect}] $cell_area $macro_area [expr {100.0 * $placed_area / $core_area}]]

write_db $::env(FLOW_DIR)/1_floorplan.odb
