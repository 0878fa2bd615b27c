# floorplan
set core_utilization 0.46
set die_aspect 2.0
set core_margin 2.16
# fixed at RTL freeze: 154.44 x 308.88 um, 46.3% at the floorplan with the frozen design's cells, taps and macros
set frozen_die_width 154.44

# macros; the halo beside the pins keeps their escape free of cells, and channels with rows are at least 14 um wide
set macro_halo_x 2.16
set macro_halo_y 1.08
set macro_gap 2.16
set template_channel 19.44
set egress_channel 21.6
set egress_west_strip 17.28
# macro pin edges against the M5 tracks, in um
set m5_track_pitch 0.048
set m5_track_offset 0.012
set macro_pin_offset 0.020

# taps
set tap_distance 25

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# pins
set west_pin_layers {M4 M6}
set north_pin_layers {M5 M7}

# power grid; M8 and M9 carry power only, so their straps are at the 2.0 um width limit of both layers
# with the 1.0 um spacing of wide metal
set m5_pitch 2.7
set m6_pitch 5.4
set m7_pitch 5.4
set m8_width 2.0
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 6.0

# The chip's bumps are one array, 50 um between neighbours of either rail, VDD and VSS alternating as on a
# checkerboard with VDD at the south-west site. A pad is taken as round and 25 um wide, about half the
# pitch as is usual for micro-bumps, and feeds the M9 straps of its rail every 2.5 um inside it. The array
# is centred in x and starts half a pad from the south edge, which brings VSS sites within 45 um of the
# egress banks, where the drop is highest.
set bump_pitch 50.0
set bump_pad 25.0
set bump_first VDD
set bump_x0 27.22
set bump_y0 12.5
set feed_step 2.5

# placement; the platform keeps its smallest sizes out of repair, and Q-output flops would need an inverter to take a scan flop
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# scan
set scan_chains 16
set scan_balance 10

# clock tree; LVT buffers, since the tree's insertion delay counts against every port budget
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25

# timing repair margins, in ps
set setup_margin 10
set hold_margin 15

# repair margins on extracted wires, in ps
set eco_setup_margin 5
set eco_hold_margin 10
# slew margin of the repair in scan shift on extracted wires, in percent of the Liberty limit; the
# sign-off extraction gives vias a resistance that the flow's does not, about 2% more slew on long nets
set eco_test_slew_margin 10

# fill and the cells that the netlist leaves out
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
