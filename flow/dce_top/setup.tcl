# Top settings

set design dce_top
set macro_masters {fakeram7_256x256 fakeregfile_64x64}

# core and die
# The die follows from the slices, the channel between them and the band, which the
# staging SRAMs (84 um) set.
set band_height 95.85
set core_margin {1.08 1.08}
set site asap7sc7p5t

# slices, 2x2 around the band
set slice_channel 9.96

# the M6 stripes that the slice leaves free, {bottom top} from its port edge
set slice_settings [interp create]
$slice_settings eval [list source [file join $::env(FLOW_DIR) dce_slice setup.tcl]]
set slice_m6_stripes [$slice_settings eval {set reserved_m6_stripes}]
interp delete $slice_settings

# macro keep-out
set macro_halo 1.0

# routing
set min_routing_layer M2
set max_routing_layer M7

# Global routing keeps the full capacity of each layer: the congestion maps of the placement
# and of the routing stage (reports/congestion.rpt, global_route.rpt) show no layer above
# 25% of its tracks and no overflow left.
set route_layer_adjustments {}

# Nets that the router's check still marks are routed again ahead of the others, while
# their count falls.
set reroute_passes 3

# fill, the kit's filler cells alone, of each threshold voltage, as the rows need them
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# power grid: layer, width, spacing, pitch, offset
# Sized from the peak run's current model in the power grid document. M6 straps feed the
# band's M5 and stay off the slices. M7 at 5 um feeds the slices' M6 pins along their
# length, and M8 and M9 spread each bump's current.
set grid_rail_layers {M1 M2}
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.544 0.192 10.8 2.0}
  {M7 0.544 0.192 5.0 2.0}
  {M8 1.6 1.0 10.0 3.0}
  {M9 1.6 1.0 10.0 3.0}
}
set grid_macro_straps {
  {M5 0.504 0.072 2.16 0.54}
}
set grid_pin_layer M9
set grid_cut_pitch {
  {M6 M7} 0.078
  {M8 M9} 0.114
}
set grid_blocks {{dce_slice {M6 M7} 0.078}}
set grid_edge_straps {}
set grid_block_keepout_layers {M6}
set grid_pin_piece 0
set extra_layer_resistance {M8 8.4e-3 M9 8.9e-3}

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

# spare groups at the AHB ports: port pattern, groups, least distance between group centres
# in um, and the clock of the two more flops that each holds
# The AHB read mux and the port buffers stand at the south end of the channel between the
# southern slices, where the grid alone left two groups within the ECO radius of 40 um.
set spare_port_pattern ahb_*
set spare_port_groups 5
set spare_port_spacing 6.0
set spare_port_clock fabric_clk

# revision tie pairs, a tie-high and a tie-low cell for each bit of the ID register's
# revision, placed in the band between the slices near the AHB registers
set revision_ties {u_regs.u_revision.g_bit[BIT]}
set revision_bits 8
set revision_module u_regs
set revision_band_masters {dce_slice}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The band needs only 0.39, but at 0.55 each decoder spread over 145 um of it and its table
# builder loop missed by 84 ps. At 0.7 the decoders stay compact, and the routes still fit.
set place_density 0.7

# No net is buffered for its length alone. Repair then put weak buffers on 705 nets in the
# band, one of them on the worst path, where timing-driven placement sizes its own.
set max_wire_length 0

# scan: the fabric domain on bit 64, the core on 65 to 88
# The TAP on jtag_tck, the first stages of the synchronizers and both stages of the reset
# synchronizers stay off the chains.
set scan_chains {{fabric_clk 64 1} {core_clk 65 24}}
set scan_max_length 700
set scan_skip {*stage1* *u_por_sync.stage* *u_warm_sync.stage*}
