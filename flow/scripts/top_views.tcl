# Abstract and timing views of the routed top

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(CORNER)
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/libraries.tcl
file mkdir $views

# load the routed top with its parasitics
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/final.spef

# timing view of this corner only
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
puts "top views: wrote $views/${design}_$name.lib"

# the abstract once, from the slow session
if {$corner ne "SS"} {
  exit
}
write_abstract_lef $views/$design.lef

# Open a window over each signal pin on its layer. The abstract's obstructions, grown to
# merge, cover the pins at the die edge, and a wire of the chip that reaches a pin would
# then short them. The window spans one spacing of the layer to each side of the pin and
# 0.1 um past its inner end, as in the slice's abstract, or less where another net's metal
# lies in line with the pin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round(0.1 * $dbu)}]
set windows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set side [$layer getSpacing]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$y1 == [$die yMin]} {
        set edge S
        set window [list [expr {$x1 - $side}] $y1 [expr {$x2 + $side}] [expr {$y2 + $depth}]]
      } elseif {$y2 == [$die yMax]} {
        set edge N
        set window [list [expr {$x1 - $side}] [expr {$y1 - $depth}] [expr {$x2 + $side}] $y2]
      } elseif {$x1 == [$die xMin]} {
        set edge W
        set window [list $x1 [expr {$y1 - $side}] [expr {$x2 + $depth}] [expr {$y2 + $side}]]
      } elseif {$x2 == [$die xMax]} {
        set edge E
        set window [list [expr {$x1 - $depth}] [expr {$y1 - $side}] $x2 [expr {$y2 + $side}]]
      } else {
        error "top views: pin [$bterm getName] lies off the die edge"
      }
      lappend windows [dict create layer [$layer getName] net $net edge $edge \
        pin [list $x1 $y1 $x2 $y2] box $window]
    }
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# group the windows by layer and edge, to pass over shapes far from the pins quickly
proc group_windows {} {
  global windows group_bounds group_members
  set group_bounds {}
  set group_members {}
  set index 0
  foreach window $windows {
    set key [list [dict get $window layer] [dict get $window edge]]
    set box [dict get $window box]
    if {[dict exists $group_bounds $key]} {
      lassign [dict get $group_bounds $key] x1 y1 x2 y2
      set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
        [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
    }
    dict set group_bounds $key $box
    dict lappend group_members $key $index
    incr index
  }
}

# indices of the windows on the layer that the box overlaps
proc windows_over {box layer} {
  global windows group_bounds group_members
  set found {}
  dict for {key bounds} $group_bounds {
    if {[lindex $key 0] ne $layer || ![overlaps $box $bounds]} {
      continue
    }
    foreach index [dict get $group_members $key] {
      if {[overlaps $box [dict get [lindex $windows $index] box]]} {
        lappend found $index
      }
    }
  }
  return $found
}

# metal of every net as {net layer box}, vias by the metal of each of their layers
group_windows
set metal {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        lappend metal [list $name [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bounds [$wire getBBox]
  set bounds [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {![llength [concat {*}[lmap key [dict keys $group_bounds] {windows_over $bounds [lindex $key 0]}]]]} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        lappend metal [list $name [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
      }
    } else {
      lappend metal [list $name [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend metal [list "" [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# End a window at metal of another net in line with the pin beyond its inner end. Metal
# beside the pin, or over it, is a fault of the layout, and stops the abstract.
set shortened 0
set faults {}
foreach piece $metal {
  lassign $piece name layer box
  foreach index [windows_over $box $layer] {
    set window [lindex $windows $index]
    if {$name eq [dict get $window net]} {
      continue
    }
    lassign [dict get $window box] x1 y1 x2 y2
    lassign [dict get $window pin] px1 py1 px2 py2
    lassign $box mx1 my1 mx2 my2
    switch [dict get $window edge] {
      S {set y2 $my1; set clear [expr {$my1 >= $py2}]}
      N {set y1 $my2; set clear [expr {$my2 <= $py1}]}
      W {set x2 $mx1; set clear [expr {$mx1 >= $px2}]}
      E {set x1 $mx2; set clear [expr {$mx2 <= $px1}]}
    }
    if {!$clear} {
      lappend faults "[expr {$name eq {} ? {an obstruction} : $name}] on $layer beside the pin of [dict get $window net]"
      continue
    }
    lset windows $index [dict replace $window box [list $x1 $y1 $x2 $y2]]
    incr shortened
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 20] \n]
  error "top views: [llength $faults] shapes of other nets lie beside or over the pins"
}
group_windows

# cut the windows out of the abstract's obstructions
proc um {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  string trimright [string trimright $text 0] .
}

proc cut {piece hole} {
  lassign $piece x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {![overlaps $piece $hole]} {
    return [list $piece]
  }
  set kept {}
  if {$x1 < $hx1} {
    lappend kept [list $x1 $y1 $hx1 $y2]
  }
  if {$x2 > $hx2} {
    lappend kept [list $hx2 $y1 $x2 $y2]
  }
  set mx1 [expr {max($x1, $hx1)}]
  set mx2 [expr {min($x2, $hx2)}]
  if {$y1 < $hy1} {
    lappend kept [list $mx1 $y1 $mx2 $hy1]
  }
  if {$y2 > $hy2} {
    lappend kept [list $mx1 $hy2 $mx2 $y2]
  }
  return $kept
}

set channel [open $views/$design.lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstructions 0
set layer ""
set opened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$in_obstructions && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set over [windows_over $box $layer]
    if {[llength $over]} {
      set pieces [list $box]
      foreach index $over {
        set pieces [concat {*}[lmap piece $pieces {cut $piece [dict get [lindex $windows $index] box]}]]
      }
      incr opened
      foreach piece $pieces {
        lappend kept "$head[join [lmap value $piece {um $value}] { }]$tail"
      }
      continue
    }
  }
  lappend kept $line
}
set channel [open $views/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "top views: opened $opened obstructions over [llength $windows] pins, $shortened windows ended at\
  another net's metal in line, wrote $views/$design.lef"
