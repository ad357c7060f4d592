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

# power grid: layer, width, spacing, pitch, offset
# A first estimate. The current model of the peak run sets the final widths and pitches.
# M7 stays at 10 um or less over the slices, so their M6 pins are fed along their length.
set grid_rail_layers {M1 M2}
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M7 0.544 0.192 10.0 2.0}
  {M8 1.6 1.0 25.0 4.0}
  {M9 1.6 1.0 25.0 4.0}
}
set grid_pin_layer M9
set grid_cut_pitch {
  {M5 M7} 0.078
  {M8 M9} 0.114
}
set grid_blocks {{dce_slice {M6 M7} 0.078}}
set extra_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The band needs only 0.39, but at 0.55 each decoder spread over 145 um of it and its table
# builder loop missed by 84 ps. At 0.7 the decoders stay compact, and the routes still fit.
set place_density 0.7

# No net is buffered for its length alone. Repair then put weak buffers on 705 nets in the
# band, one of them on the worst path, where timing-driven placement sizes its own.
set max_wire_length 0

# scan: the fabric domain on bit 48, the core on 49 to 72
# The TAP on jtag_tck, the first stages of the synchronizers and both stages of the reset
# synchronizers stay off the chains.
set scan_chains {{fabric_clk 48 1} {core_clk 49 24}}
set scan_max_length 700
set scan_skip {*stage1* *u_por_sync.stage* *u_warm_sync.stage*}
