# Spare cell groups

# group contents: kind, cell and count
# The kit has no 2:1 mux, so the AO22 and the group's inverter make one.
set spare_kinds {
  inv1 INVx1 2
  inv2 INVx2 1
  buf2 BUFx2 1
  buf4 BUFx4 1
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  xor2 XOR2x1 1
  ao22 AO22x1 1
  dff DFFHQNx1 2
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
set spare_suffix _ASAP7_75t_R

# more flops in the groups next to the ports that spare_port_pattern names, on their clock
set spare_port_kinds {
  fabric_dff DFFHQNx1 2
}

# Lay out one group in two rows, each cell into the shorter row. The input tie goes first.
proc spare_layout {{extra_kinds {}}} {
  set db [ord::get_db]
  set cells [list [list tie TIELOx1]]
  foreach {kind master count} [concat $::spare_kinds $extra_kinds] {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $kind$k $master]
    }
  }
  set widths {0 0}
  set layout {}
  foreach cell $cells {
    lassign $cell name master
    set row [expr {[lindex $widths 1] < [lindex $widths 0]}]
    set width [[$db findMaster $master$::spare_suffix] getWidth]
    lappend layout [list $name $master $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  return [list $layout [tcl::mathfunc::max {*}$widths]]
}

# Return points every 2 um along every fourth row of the free spans, found with the given
# margin around the soft blockages.
proc free_points {soft_margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  find_free_spans $soft_margin
  set points {}
  foreach row_y $::row_ys {
    if {($row_y - [lindex $::row_ys 0]) / $::row_height % 4 != 2} {
      continue
    }
    foreach span [dict get $::row_spans $row_y] {
      lassign $span a b
      if {$b - $a < $dbu} {
        continue
      }
      set count [expr {max(1, int(($b - $a) / (2.0 * $dbu)))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend points [list [expr {$a + ($k + 0.5) * ($b - $a) / $count}] \
          [expr {$row_y + $::row_height / 2.0}]]
      }
    }
  }
  return $points
}

# Put the spare groups on a grid over the free rows, add the groups of the ports that
# spare_port_pattern names where the settings ask for them, and add groups where a free place
# is still further than the reach from every group. The groups keep a margin from the soft
# blockages over the SRAM pin channels. Each group is placed where it will stay,
# LOCKED (FIXED in the DEF), with its inputs on its own tie cell and its flops on the level's clock,
# but for the port groups' fabric_dff flops, which take spare_port_clock.
proc insert_spare_groups {pitch reach channel_margin channel_width clock_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [spare_layout] layout width
  lassign [spare_layout $::spare_port_kinds] port_layout port_width
  set reach [expr {$reach * $dbu}]

  # Points that registers can take, every 2 um along every fourth row. The placer also puts
  # registers into the SRAM pin channels, under their soft blockages, so those count for the
  # reach, but not for the grid.
  set samples [free_points ""]
  set grid_samples [free_points 0]

  # Keep the groups off the SRAM pin channels and their mouths, where the channels' nets fan
  # out. A group goes into a channel only where nothing outside it comes within reach, and
  # never into a narrow channel, whose pins take every track.
  find_free_spans $channel_margin $channel_width
  set ::open_spans $::row_spans
  find_free_spans $channel_margin

  # one group a grid cell that holds free rows, placed nearest to the cell's centre
  set columns [expr {int(ceil(double([$core dx]) / ($pitch * $dbu)))}]
  set grid_rows [expr {int(ceil(double([$core dy]) / ($pitch * $dbu)))}]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $grid_rows}]
  set taken [dict create]
  foreach sample $grid_samples {
    lassign $sample x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
    set grid_row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
    dict set taken [list $grid_row $column] 1
  }
  set groups {}
  foreach cell [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $taken]]] {
    lassign $cell grid_row column
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
    set place [nearest_free_place $x $y $width 2]
    if {$place eq ""} {
      error "spares: no free place for a group near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    take_free_place {*}$place $width 2
    take_free_place {*}$place $width 2 ::open_spans
    lappend groups [concat $place $width grid]
  }
  puts "spares: $columns x $grid_rows grid of [format %.2f [expr {$pitch_x / $dbu}]] x\
    [format %.2f [expr {$pitch_y / $dbu}]] um, [llength $groups] cells with free rows"

  # Add groups next to the named ports, each at the free place nearest to the ports' centre
  # that keeps the spacing from every other group, so that they spread along the logic there
  # and leave the ports' own buffers room at the edge.
  set port_added 0
  if {[info exists ::spare_port_groups] && $::spare_port_groups > 0} {
    set port_xs {}
    set port_ys {}
    foreach port [$block getBTerms] {
      if {![string match $::spare_port_pattern [$port getName]]} {
        continue
      }
      set box [$port getBBox]
      lappend port_xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend port_ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $port_xs] == 0} {
      error "spares: no port matches $::spare_port_pattern"
    }
    set port_x [expr {[tcl::mathop::+ {*}$port_xs] / [llength $port_xs]}]
    set port_y [expr {[tcl::mathop::+ {*}$port_ys] / [llength $port_ys]}]
    set spacing [expr {$::spare_port_spacing * $dbu}]
    set candidates [lsort -real -index 0 [lmap sample $grid_samples {
      lassign $sample x y
      list [expr {hypot($x - $port_x, $y - $port_y)}] $x $y
    }]]
    foreach candidate $candidates {
      if {$port_added >= $::spare_port_groups} {
        break
      }
      set place [nearest_free_place [lindex $candidate 1] [lindex $candidate 2] $port_width 2]
      if {$place eq ""} {
        continue
      }
      lassign $place px py
      set clear 1
      foreach group $groups {
        lassign $group gx gy gw
        if {hypot($gx + $gw / 2.0 - $px - $port_width / 2.0, $gy - $py) < $spacing} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      take_free_place {*}$place $port_width 2
      take_free_place {*}$place $port_width 2 ::open_spans
      lappend groups [concat $place $port_width port]
      incr port_added
      puts [format "spares: group next to the %s ports at (%.3f, %.3f) um, %.1f um from their centre" \
        $::spare_port_pattern [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
        [expr {hypot($px + $port_width / 2.0 - $port_x, $py + $::row_height - $port_y) / $dbu}]]
    }
    if {$port_added < $::spare_port_groups} {
      error "spares: only $port_added of $::spare_port_groups groups fit next to the $::spare_port_pattern ports"
    }
  }

  # add groups at the places furthest from every group until the reach holds
  set nearest {}
  foreach sample $samples {
    lassign $sample x y
    set distance Inf
    foreach group $groups {
      lassign $group gx gy gw
      set distance [expr {min($distance, hypot($gx + $gw / 2.0 - $x, $gy + $::row_height - $y))}]
    }
    lappend nearest $distance
  }
  set added 0
  set in_channels 0
  set unreached {}
  while {[llength $samples] > 0} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} {
      break
    }
    lassign [lindex $samples [lsearch -exact -real $nearest $worst]] x y

    # Aim short of the place, towards the nearest group, so that the new group covers the
    # gap between them too. Go into a pin channel only if no place outside it serves.
    set target_x $x
    set target_y $y
    set gap Inf
    foreach group $groups {
      lassign $group gx gy gw
      set distance [expr {hypot($gx + $gw / 2.0 - $x, $gy + $::row_height - $y)}]
      if {$distance < $gap} {
        set gap $distance
        set shift [expr {0.8 * $reach / $distance}]
        set target_x [expr {$x + ($gx + $gw / 2.0 - $x) * $shift}]
        set target_y [expr {$y + ($gy + $::row_height - $y) * $shift}]
      }
    }
    set place ""
    foreach spans {::row_spans ::open_spans} {
      foreach point [list [list $target_x $target_y] [list $x $y]] {
        set found [nearest_free_place {*}$point $width 2 "" "" $spans]
        if {$found ne "" &&
            hypot([lindex $found 0] + $width / 2.0 - $x, [lindex $found 1] + $::row_height - $y) <= $reach} {
          set place $found
          break
        }
      }
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      lset nearest [lsearch -exact -real $nearest $worst] 0
      lappend unreached [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      continue
    }
    if {$spans eq "::open_spans"} {
      incr in_channels
    }
    if {$added >= 100} {
      error "spares: more than 100 groups added for the reach"
    }
    take_free_place {*}$place $width 2
    take_free_place {*}$place $width 2 ::open_spans
    lappend groups [concat $place $width grid]
    incr added
    lassign $place gx gy
    set nearest [lmap sample $samples distance $nearest {
      lassign $sample x y
      expr {min($distance, hypot($gx + $width / 2.0 - $x, $gy + $::row_height - $y))}
    }]
  }
  # Points in narrow channels can stay out of reach. The spare check of the final layout
  # fails if a register lands there.
  if {[llength $unreached] > 0} {
    set xs [lmap point $unreached {lindex $point 0}]
    set ys [lmap point $unreached {lindex $point 1}]
    puts [format "spares: %d free points in narrow pin channels beyond the reach, x %.1f to %.1f, y %.1f to %.1f um" \
      [llength $unreached] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  puts "spares: added $added groups for the reach, $in_channels of them in pin channels, the\
    furthest free place is [format %.1f [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]] um from a group"

  # Number the groups south to north in bands of one pitch, west to east in each band. Past
  # 100 groups every number takes three digits.
  set keyed [lmap group $groups {
    concat [expr {int(([lindex $group 1] - [$core yMin]) / $pitch_y)}] $group
  }]
  set groups [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $entry 1 end}]
  set digits [expr {max(2, [string length [expr {[llength $groups] - 1}]])}]
  if {$digits > 3} {
    error "spares: [llength $groups] groups do not fit three-digit numbers"
  }

  # find the clock nets of the flops, and of the port groups' extra flops
  set clock_ports [list grid $clock_name]
  if {$port_added > 0} {
    lappend clock_ports port $::spare_port_clock
  }
  set clock_nets [dict create]
  foreach {layout_name port_name} $clock_ports {
    set clock_port [$block findBTerm $port_name]
    if {$clock_port eq "NULL"} {
      error "spares: no clock port $port_name"
    }
    dict set clock_nets $layout_name [$clock_port getNet]
  }

  # make the cells, tie their inputs and clock the flops
  set port_kinds [lmap {kind master count} $::spare_port_kinds {set kind}]
  set kept_cells {}
  set kept_nets {}
  set port_numbers {}
  foreach group $groups index [lsearch -all $groups *] {
    lassign $group x y group_width layout_name
    set prefix [format spare_g%0${digits}d_ $index]
    set tie_net [odb::dbNet_create $block ${prefix}lo]
    lappend kept_nets [$tie_net getName]
    set group_layout $layout
    if {$layout_name eq "port"} {
      set group_layout $port_layout
      lappend port_numbers [format %0${digits}d $index]
    }
    foreach cell $group_layout {
      lassign $cell name master row offset
      set inst [odb::dbInst_create $block [$db findMaster $master$::spare_suffix] $prefix$name]
      set row_y [expr {$y + $row * $::row_height}]
      $inst setOrient [dict get $::row_orient $row_y]
      $inst setLocation [expr {$x + $offset}] $row_y
      $inst setPlacementStatus LOCKED
      if {$name eq "tie"} {
        [$inst findITerm L] connect $tie_net
      }
      if {![string match *dff* $name]} {
        lappend kept_cells $prefix$name
      }
      set cell_clock [dict get $clock_nets [expr {[regsub {\d+$} $name ""] in $port_kinds ? "port" : "grid"}]]
      foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getSigType] ni {SIGNAL CLOCK} || [$pin getIoType] ne "INPUT"} {
          continue
        }
        if {[$pin getName] eq "CLK"} {
          $iterm connect $cell_clock
        } else {
          $iterm connect $tie_net
        }
      }
    }
  }

  # keep the gates and ties as they are, but leave the flops to the clock tree
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets $kept_nets]
  set cell_count [expr {[llength $groups] * [llength $layout] + $port_added * ([llength $port_layout] - [llength $layout])}]
  puts "spares: [llength $groups] groups, $cell_count cells, a group of [llength $layout] cells\
    [format %.3f [expr {double($width) / $dbu}]] um wide in two rows"
  if {$port_added > 0} {
    puts "spares: groups [join $port_numbers {, }] next to the $::spare_port_pattern ports hold\
      [llength $port_layout] cells in [format %.3f [expr {double($port_width) / $dbu}]] um, their\
      [expr {[llength $port_layout] - [llength $layout]}] more flops on $::spare_port_clock"
  }
}

# Check that every spare cell is still fixed (LOCKED in the database, FIXED in the DEF) and
# every gate, tie and tie net kept.
proc check_spare_groups {} {
  set block [ord::get_db_block]
  set cells 0
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name]} {
      continue
    }
    incr cells
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {![regexp {dff\d+$} $name] && ![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {[string match spare_g*_lo [$net getName]]} {
      incr nets
      if {![$net isDoNotTouch]} {
        lappend faults "[$net getName] is not dont_touch"
      }
    }
  }
  if {$cells == 0 || [llength $faults] > 0} {
    error "spares: $cells spare cells, [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  }
  puts "spares: $cells spare cells fixed, the gates, ties and $nets tie nets dont_touch"
}
