# Slice settings

set design dce_slice
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# core and die, sized in the floorplan document
set core_width 206.064
set core_height 128.79
set core_margin {0.216 0.27}
set site asap7sc7p5t

# macro keep-out
set macro_halo 1.0

# routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M5}

# Global routing keeps the full capacity of each layer: the congestion maps of the placement
# and of the routing stage (reports/congestion.rpt, global_route.rpt) show no layer above
# 28% of its tracks and no overflow left.
set route_layer_adjustments {}

# Nets that the router's check still marks are routed again ahead of the others, while
# their count falls.
set reroute_passes 3

# fill, the kit's filler cells alone, of each threshold voltage, as the rows need them
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# M6 left free for the top's buses, {bottom top} in um
# Each stripe is 21.6 um, centred over a bank row, so together they take a third of the
# slice's M6 tracks.
set reserved_m6_stripes {{10.45 32.05} {97.25 118.85}}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# spare groups: grid pitch, the reach from every free place to a group, the margin kept
# from the SRAM pin channels, and the least width of a channel that may hold a group, in um
# A register's centre lies within 1.2 um of a free place that the reach counts, so a reach
# of 18 keeps every register within 20 um of a group.
set spare_pitch 25.0
set spare_reach 18.0
set spare_channel_margin 5.0
set spare_channel_width 12.0
set spare_clock core_clk

# power grid: layer, width, spacing, pitch, offset
# Sized from the peak run's current model in the power grid document. A VDD and VSS pair
# lies against each edge of both reserved stripes, so that the M5 straps over the banks span
# 23.0 um between feeds. The M6 pattern starts at the pair above the first stripe.
set grid_rail_layers {M1 M2}
set grid_edge_gap 0.4
set grid_straps [list \
  {M5 0.312 0.072 5.4 0.300} \
  [list M6 0.288 0.096 10.85 [expr {[lindex $reserved_m6_stripes 0 1] + $grid_edge_gap + 0.144 - 0.27}]]]
set grid_edge_straps {}
foreach stripe $reserved_m6_stripes {
  lassign $stripe low high
  lappend grid_edge_straps \
    [list M6 0.288 0.096 10.8 [expr {$low - $grid_edge_gap - 0.528 - 0.27}]] \
    [list M6 0.288 0.096 10.8 [expr {$high + $grid_edge_gap + 0.144 - 0.27}]]
}
set grid_macro_straps {
  {M5 0.504 0.072 2.16 0.54}
}
set grid_pin_layer M6
set grid_cut_pitch {}
set grid_blocks {}
set grid_block_keepout_layers {}
# pin pieces along M6, as long as the top's M7 pitch
set grid_pin_piece 5.0
set extra_layer_resistance {}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The target density packs the logic tighter than the free area needs, and leaves a third
# of the local room for the clock tree, hold buffers and timing repair.
set place_density 0.55

# Nets longer than this are buffered. Below about 175 um a repeater at SS costs more delay
# than it saves on the wire.
set max_wire_length 180

# scan
set scan_chains {{core_clk 0 16}}
set scan_max_length 700
set scan_skip {*stage1*}
