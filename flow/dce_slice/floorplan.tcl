# Slice floorplan

# The margin keeps the rails at the core's edge inside the die.
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y $core_right $core_top" -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Snap to the site in x and to the M4 track step in y, so that the macros' M4 pins sit on tracks
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# banks: two rows of four in the west half, the crossbar stripe between them
# Each pair is MY then R0, so both banks put their pins into the channel between them.
set banks [macros_of fakeram_256x64]
set bank_width 16.72
set bank_height 42.0
set middle_x [expr {$margin_x + $core_width / 2}]
set bank_channel [expr {floor(($core_width / 2 - 4 * $bank_width) / 2 * 10) / 10}]
# Columns 1 and 2 abut back to back, off the site grid. Their LEF obstructs M1 to M4 over the
# whole outline and has no signal pin on that edge, so the obstructions merge into one. A site
# snap left a 0.02 um gap there, below the 0.072 um spacing of wide M4.
set bank_x [list [snap_up $margin_x 0.054]]
foreach step [list $bank_channel 0 $bank_channel] {
  set next [expr {[lindex $bank_x end] + $bank_width + $step}]
  if {$step == 0} {
    lappend bank_x [format %.3f $next]
  } else {
    lappend bank_x [snap_up $next 0.054]
  }
}
set bank_y [list [snap_up $margin_y 0.048] [snap_down [expr {$core_top - $bank_height}] 0.048]]
set bank_orient {MY R0 MY R0}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  place_macro -macro_name [$inst getName] -exact \
    -location [list [lindex $bank_x $column] [lindex $bank_y $row]] \
    -orientation [lindex $bank_orient $column]
}

# offset queues: stacked against the east edge, pins facing the logic to the west
# Side by side, the west one's read data crossed it on M6, and the north M6 stripe left
# those nets too few tracks.
set queues [macros_of fakeregfile_128x64]
set queue_width 8.36
set queue_height 33.6
set queue_channel 9.72
set queue_x [snap_down [expr {$core_right - $queue_width}] 0.054]
set queue_y [list [snap_down [expr {$core_top - $queue_height}] 0.048]]
lappend queue_y [snap_down [expr {[lindex $queue_y 0] - $queue_height - 2 * $macro_halo}] 0.048]
foreach inst $queues y $queue_y {
  place_macro -macro_name [$inst getName] -exact -location [list $queue_x $y] -orientation R0
}

# fix the macros and give them a halo
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $queues] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep the pin channels free of logic: the hold buffers for the SRAM inputs go there later.
# The blockages are soft, so repair may still put buffers into them.
foreach column {0 2} {
  set left [expr {[lindex $bank_x $column] + $bank_width + $macro_halo}]
  set right [expr {[lindex $bank_x [expr {$column + 1}]] - $macro_halo}]
  foreach y $bank_y {
    create_blockage -region [list $left $y $right [expr {$y + $bank_height}]] -soft
  }
}
create_blockage -region [list \
  [expr {$queue_x - $macro_halo - $queue_channel}] [lindex $queue_y 1] \
  [expr {$queue_x - $macro_halo}] $core_top] -soft

# reserve M6 stripes over the bank rows for the top
foreach stripe $reserved_m6_stripes {
  create_obstruction -layer M6 -except_pg \
    -region [list 0 [lindex $stripe 0] $die_width [lindex $stripe 1]]
}

# ports on the east part of the south edge, facing the band
set_io_pin_constraint -region bottom:[expr {$middle_x + 2}]-[expr {$core_right - 2}] \
  -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
