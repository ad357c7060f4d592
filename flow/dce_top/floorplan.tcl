# Top floorplan

# die: two slices and the channel wide, two slices and the band high
set slice_master [[ord::get_db] findMaster dce_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / 1000.0}]
  }
}
# The slices' x snaps to the 48 nm track grid, so the core keeps two tracks to spare.
set core_width [expr {ceil((2 * $slice_width + $slice_channel + 0.096) / $site_width - 1e-6) * $site_width}]
set core_height [expr {2 * $slice_height + $band_height}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]" \
  -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -exact -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# slices: every one faces the band with its port edge
# The slice's M5 pins sit on the track grid, which a mirrored copy keeps only with x on an odd
# half-pitch: R0 and MX take x on the 48 nm grid, MY and R180 24 nm off it.
set west_x [snap_up [expr {($die_width - 2 * $slice_width - $slice_channel) / 2}] 0.048]
set east_x [expr {[snap_down [expr {$west_x + $slice_width + $slice_channel}] 0.048] + 0.024}]
if {$east_x - $west_x - $slice_width > $slice_channel} {
  set east_x [expr {$east_x - 0.048}]
}
set core [[ord::get_db_block] getCoreArea]
set south_y [expr {[$core yMin] / 1000.0}]
set north_y [expr {[$core yMax] / 1000.0 - $slice_height}]
set band_bottom [expr {$south_y + $slice_height}]
set band_top $north_y
set band_height [expr {$band_top - $band_bottom}]
set slice_places [list \
  u_slice0 $west_x $north_y R0 \
  u_slice1 $east_x $north_y MY \
  u_slice2 $west_x $south_y MX \
  u_slice3 $east_x $south_y R180]
set block [ord::get_db_block]
foreach {name x y orient} $slice_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no slice instance $name"
  }
  place_fixed $inst $x $y $orient
}

# The slice owns M1 to M5 and keeps M6 but for its stripes; the top routes there only.
# M6 is blocked for signals alone, so the M7 straps still reach the slice's M6 pins.
set pin_margin 0.5
foreach {name x y orient} $slice_places {
  set top [expr {$y + $slice_height}]
  set right [expr {$x + $slice_width}]
  if {$orient in {R0 MY}} {
    set inner [list $x [expr {$y + $pin_margin}] $right $top]
  } else {
    set inner [list $x $y $right [expr {$top - $pin_margin}]]
  }
  foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -layer $layer -region $inner
  }
  set edges [list $y]
  foreach stripe $slice_m6_stripes {
    lassign $stripe low high
    if {$orient in {R0 MY}} {
      lappend edges [expr {$y + $low}] [expr {$y + $high}]
    } else {
      lappend edges [expr {$top - $high}] [expr {$top - $low}]
    }
  }
  lappend edges $top
  foreach {low high} [lsort -real $edges] {
    create_obstruction -layer M6 -except_pg -region [list $x $low $right $high]
  }
}

# band, west to east: stream input, the staging pair, the decoders' tables, the write engine
# The staging SRAMs face each other across one pin channel, as the tables do in pairs.
set staging [macros_of fakeram7_256x256]
set staging_width 33.25
set staging_height 84.0
set staging_channel 15.0
set staging_west 30.0
set staging_y [snap_down [expr {$band_bottom + ($band_height - $staging_height) / 2}] 0.048]
set staging_x [list [snap_down $staging_west 0.054] \
  [snap_down [expr {$staging_west + $staging_width + $staging_channel}] 0.054]]
foreach inst $staging x $staging_x orient {MY R0} {
  place_fixed $inst $x $staging_y $orient
}

set tables [macros_of fakeregfile_64x64]
set table_width 8.36
set table_height 28.0
set table_channel 8.0
set table_gap 10.0
set pair_width [expr {2 * $table_width + $table_channel}]
set table_west [expr {$die_width / 2 - $pair_width - $table_gap / 2}]
set table_y [snap_down [expr {$band_bottom + ($band_height - $table_height) / 2}] 0.048]
set table_x {}
foreach pair_start [list $table_west [expr {$table_west + $pair_width + $table_gap}]] {
  lappend table_x [snap_down $pair_start 0.054]
  lappend table_x [snap_down [expr {$pair_start + $table_width + $table_channel}] 0.054]
}
foreach inst $tables x $table_x orient {MY R0 MY R0} {
  place_fixed $inst $x $table_y $orient
}

# halos around the band's SRAMs, with soft blockages over their pin channels
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $staging $tables] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
create_blockage -soft -region [list \
  [expr {[lindex $staging_x 0] + $staging_width + $macro_halo}] $staging_y \
  [expr {[lindex $staging_x 1] - $macro_halo}] [expr {$staging_y + $staging_height}]]
foreach pair {0 2} {
  create_blockage -soft -region [list \
    [expr {[lindex $table_x $pair] + $table_width + $macro_halo}] $table_y \
    [expr {[lindex $table_x [expr {$pair + 1}]] - $macro_halo}] [expr {$table_y + $table_height}]]
}

# pins: stream on the west, write port on the east, the rest at the middle of the south edge
set south_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match s_axis_* $name] && ![string match m_axi_* $name]} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -region left:[expr {$band_bottom + 2}]-[expr {$band_top - 2}] \
  -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:[expr {$band_bottom + 2}]-[expr {$band_top - 2}] \
  -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region bottom:[expr {$die_width / 2 - 60}]-[expr {$die_width / 2 + 60}] \
  -pin_names $south_pins
place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance 2 -min_distance_in_tracks
