# Revision tie pairs

# Return the tie pair of every revision bit as {bit high low}, and fail unless every bit has
# both cells. BIT in the pattern stands for the bit's index.
proc revision_pairs {pattern bits} {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set by_name [string map {\\ {} / .} [$inst getName]] $inst
  }
  set pairs {}
  set missing {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    set prefix [string map [list BIT $bit] $pattern]
    set cells {}
    foreach {name master} {u_high TIEHIx1_ASAP7_75t_R u_low TIELOx1_ASAP7_75t_R} {
      if {![dict exists $by_name $prefix.$name]} {
        lappend missing $prefix.$name
        continue
      }
      set inst [dict get $by_name $prefix.$name]
      if {[[$inst getMaster] getName] ne $master} {
        lappend missing "$prefix.$name as $master"
        continue
      }
      lappend cells $inst
    }
    if {[llength $cells] == 2} {
      lappend pairs [list $bit {*}$cells]
    }
  }
  if {[llength $missing] > 0} {
    error "revision: [llength $missing] of [expr {2 * $bits}] tie cells missing: [join [lrange $missing 0 3] {, }]"
  }
  return $pairs
}

# Keep the pairs and the nets that they drive from every later change.
proc keep_revision_pairs {pairs} {
  set cells {}
  set nets {}
  foreach pair $pairs {
    foreach inst [lrange $pair 1 2] {
      lappend cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set_dont_touch [get_cells $cells]
  if {[llength $nets] > 0} {
    set_dont_touch [get_nets $nets]
  }
  puts "revision: [llength $pairs] tie pairs and [llength $nets] bit nets kept"
}

# Place the pairs as a block in the band between the hardened blocks, nearest to the cells
# of a module, four pairs a row with a site between pairs, each pair abutting in one row,
# and fix them there. The module's cells are taken at their global places.
proc place_revision_pairs {pairs module block_masters} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # centre of the module's cells
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $module.* [string map {\\ {} / .} [$inst getName]]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[llength $xs] == 0} {
    error "revision: no placed cell of $module"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the band between the hardened blocks south and north of the die's middle
  set middle [[$block getDieArea] yCenter]
  set band_low [[$block getCoreArea] yMin]
  set band_high [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }

  # find room for two rows of four pairs
  find_free_spans
  set pair_width [expr {[[[lindex $pairs 0 1] getMaster] getWidth] + [[[lindex $pairs 0 2] getMaster] getWidth]}]
  set per_row [expr {int(ceil([llength $pairs] / 2.0))}]
  set width [expr {$per_row * $pair_width + ($per_row - 1) * $::site_width}]
  set place [nearest_free_place $x $y $width 2 $band_low $band_high]
  if {$place eq ""} {
    error "revision: no room for the tie pairs in the band"
  }
  lassign $place left bottom
  foreach pair $pairs index [lsearch -all $pairs *] {
    lassign $pair bit high low
    set row_y [expr {$bottom + ($index / $per_row) * $::row_height}]
    set cell_x [expr {$left + ($index % $per_row) * ($pair_width + $::site_width)}]
    foreach inst [list $high $low] {
      $inst setOrient [dict get $::row_orient $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
  }
  puts [format "revision: %d tie pairs at (%.3f, %.3f) um, %.1f um from the centre of %s" \
    [llength $pairs] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {hypot($left + $width / 2.0 - $x, $bottom + $::row_height - $y) / $dbu}] $module]
}
