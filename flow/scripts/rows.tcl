# Free places in the rows

# Find the free spans of every row, in database units. Fixed instances with their halos and
# the hard placement blockages take their part of a row, and so do the soft blockages widened
# by a margin in um, none with an empty margin, or only those narrower than a given width
# in um. Placed cells that are not fixed count as free, since the next legalization moves them.
proc find_free_spans {{soft_margin 0} {narrow 0}} {
  set block [ord::get_db_block]
  set ::row_spans [dict create]
  set ::row_orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::row_orient [$box yMin] [$row getOrient]
    set ::row_height [$box dy]
    set ::site_width [[$row getSite] getWidth]
    set ::site_origin [lindex [$row getOrigin] 0]
  }
  set ::row_ys [lsort -integer [dict keys $::row_spans]]
  set first_y [lindex $::row_ys 0]

  # collect what takes room, row by row
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      set margin 0
    } elseif {$soft_margin eq "" || ($narrow > 0 && min([$box dx], [$box dy]) >= $narrow * $dbu)} {
      continue
    } else {
      set margin [expr {round($soft_margin * $dbu)}]
    }
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set cuts [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set y [expr {$first_y + (($y1 - $first_y) / $::row_height) * $::row_height}]
    for {} {$y < $y2} {incr y $::row_height} {
      if {$y + $::row_height > $y1 && [dict exists $::row_spans $y]} {
        dict lappend cuts $y [list $x1 $x2]
      }
    }
  }

  # cut the rows
  dict for {y cut_list} $cuts {
    set spans [dict get $::row_spans $y]
    foreach cut [lsort -integer -index 0 $cut_list] {
      lassign $cut c1 c2
      set kept {}
      foreach span $spans {
        lassign $span a b
        if {$c2 <= $a || $c1 >= $b} {
          lappend kept $span
          continue
        }
        if {$c1 > $a} {
          lappend kept [list $a $c1]
        }
        if {$c2 < $b} {
          lappend kept [list $c2 $b]
        }
      }
      set spans $kept
    }
    dict set ::row_spans $y [lsort -integer -index 0 $spans]
  }
}

# Take a placed block of cells, width wide and count rows high from y, out of the free spans
# in the named global dict.
proc take_free_place {x y width count {spans_name ::row_spans}} {
  upvar #0 $spans_name row_spans
  for {set k 0} {$k < $count} {incr k} {
    set row_y [expr {$y + $k * $::row_height}]
    set kept {}
    foreach span [dict get $row_spans $row_y] {
      lassign $span a b
      if {$x + $width <= $a || $x >= $b} {
        lappend kept $span
        continue
      }
      if {$x > $a} {
        lappend kept [list $a $x]
      }
      if {$x + $width < $b} {
        lappend kept [list [expr {$x + $width}] $b]
      }
    }
    dict set row_spans $row_y $kept
  }
}

# Return the lower left corner of the free place nearest to a point for a block of cells
# width wide and count rows high, all in database units, or an empty list. The block's
# centre is measured to the point, and only rows from y_low to y_high are searched. The spans
# are those of the named global dict.
proc nearest_free_place {x y width count {y_low ""} {y_high ""} {spans_name ::row_spans}} {
  upvar #0 $spans_name row_spans
  set candidates {}
  foreach row_y $::row_ys {
    if {($y_low ne "" && $row_y < $y_low) ||
        ($y_high ne "" && $row_y + $count * $::row_height > $y_high)} {
      continue
    }
    lappend candidates [list [expr {abs($row_y + $count * $::row_height / 2.0 - $y)}] $row_y]
  }
  set best {}
  set best_distance Inf
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy row_y
    if {$dy >= $best_distance} {
      break
    }

    # spans free in every row of the block
    set spans [dict get $row_spans $row_y]
    for {set k 1} {$k < $count && [llength $spans] > 0} {incr k} {
      set next_y [expr {$row_y + $k * $::row_height}]
      if {![dict exists $row_spans $next_y]} {
        set spans {}
        break
      }
      set common {}
      foreach span $spans {
        lassign $span a b
        foreach other [dict get $row_spans $next_y] {
          lassign $other c d
          if {$c >= $b} {
            break
          }
          if {$d > $a} {
            lappend common [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
          }
        }
      }
      set spans $common
    }

    # the place in each span nearest to the point, on the site grid
    foreach span $spans {
      lassign $span a b
      set a [expr {$::site_origin + int(ceil(double($a - $::site_origin) / $::site_width)) * $::site_width}]
      set b [expr {$::site_origin + int(floor(double($b - $::site_origin) / $::site_width)) * $::site_width}]
      if {$b - $a < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2.0, $a), $b - $width)}]
      set left [expr {$::site_origin + int(round(($left - $::site_origin) / $::site_width)) * $::site_width}]
      set left [expr {min(max($left, $a), $b - $width)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $row_y]
      }
    }
  }
  return $best
}
