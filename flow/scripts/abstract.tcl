# Abstract views of the routed slice

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set corner $::env(CORNER)
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/libraries.tcl

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/final.spef

# timing view of this corner only
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $results/abstract/${design}_$name.lib

# The M6 stripes are left to the top, so drop their blockages before the LEF is written.
if {$corner eq "SS"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $results/abstract/$design.lef

  # Open the pins' row on their layers: the abstract's obstructions, grown to merge, cover
  # the whole row of pins at the port edge, and the top's wires to the pins then short
  # them. Within the row, below the pins' top edge, the slice has no metal but the pins'.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [$box xMin] [$box yMax] [$box xMax]]
      }
    }
  }
  # Open 0.1 um past the pins' top edge: a top wire that ends on a pin's top edge must keep the
  # M5 end-of-line keep-out (0.025 um plus 0.048 um of extension) clear of the obstruction.
  set pin_top [expr {double([tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 1}]]) / $dbu + 0.1}]
  set row_left [expr {double([tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]) / $dbu}]
  set row_right [expr {double([tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]) / $dbu}]
  # Find the slice's own metal on the pins' layers inside the row. A net of the slice may
  # cross the row on its way between layers, and the opened row must not invite the top's
  # wires onto it: a top wire ran over such a via stack in the first build of these settings.
  set row_top [expr {round($pin_top * $dbu)}]
  set pin_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_nets [[$bterm getNet] getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set via_layers {}
  foreach layer $pin_layers {
    set number [string range $layer 1 end]
    dict set via_layers VIA[expr {$number - 1}]$number $layer
    dict set via_layers VIA$number[expr {$number + 1}] $layer
  }
  # A shape is taken to its metal's edge, and a net's own metal within 0.5 um of its pin is
  # left open, since a top wire of the same net may touch it.
  set keep_out [expr {round(0.02 * $dbu)}]
  set own_reach [expr {round(0.5 * $dbu)}]
  set row_metal {}
  set channel [open $results/final.def]
  set in_nets 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {![regexp {(?:ROUTED|NEW) (M\d+) (.*)$} $line -> layer rest]} {
      continue
    }
    set points {}
    set x ""
    set y ""
    regsub {RECT.*$} $rest {} path
    foreach {-> px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path] {
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      lappend points $x $y
    }
    set shape_layers {}
    if {$layer in $pin_layers} {
      lappend shape_layers $layer
    }
    if {[regexp {(VIA\d\d)} $rest -> via] && [dict exists $via_layers $via]} {
      lappend shape_layers [dict get $via_layers $via]
    }
    if {[llength $shape_layers] == 0 || [llength $points] == 0} {
      continue
    }
    set xs [lmap {px py} $points {set px}]
    set ys [lmap {px py} $points {set py}]
    if {[regexp {RECT \( (\S+) (\S+) (\S+) (\S+) \)} $rest -> left bottom right top]} {
      lappend xs [expr {$x + $left}] [expr {$x + $right}]
      lappend ys [expr {$y + $bottom}] [expr {$y + $top}]
    }
    set x1 [expr {[tcl::mathfunc::min {*}$xs] - $keep_out}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] + $keep_out}]
    set y1 [expr {[tcl::mathfunc::min {*}$ys] - $keep_out}]
    set y2 [expr {[tcl::mathfunc::max {*}$ys] + $keep_out}]
    if {$y1 >= $row_top} {
      continue
    }

    # leave the net's own metal at its pin
    set on_pin 0
    if {[dict exists $pin_nets $net]} {
      foreach span [dict get $pin_nets $net] {
        if {$x2 > [lindex $span 0] - $own_reach && $x1 < [lindex $span 1] + $own_reach} {
          set on_pin 1
        }
      }
    }
    if {$on_pin} {
      continue
    }
    foreach shape_layer $shape_layers {
      lappend row_metal [list $shape_layer [expr {max($y1, 0)}] $x1 $x2 $y2]
    }
  }
  close $channel

  set channel [open $results/abstract/$design.lef]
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
    } elseif {$in_obstructions && $layer in $pin_layers &&
        [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail] &&
        $y1 < $pin_top && $x2 > $row_left && $x1 < $row_right} {
      # keep the parts beside the row whole, and the part over it above the pins
      incr opened
      if {$x1 < $row_left} {
        lappend kept "$head$x1 $y1 $row_left $y2$tail"
      }
      if {$x2 > $row_right} {
        lappend kept "$head$row_right $y1 $x2 $y2$tail"
      }
      if {$y2 > $pin_top} {
        lappend kept "$head[expr {max($x1, $row_left)}] $pin_top [expr {min($x2, $row_right)}] $y2$tail"
      }
      continue
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line] && [llength $row_metal] > 0} {
      # block the slice's own metal in the row again
      foreach shape $row_metal {
        lassign $shape shape_layer y1 x1 x2 y2
        lappend kept "    LAYER $shape_layer ;"
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x1) / $dbu}] \
          [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
      }
      set in_obstructions 0
    }
    lappend kept $line
  }
  set channel [open $results/abstract/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "abstract: opened $opened obstructions on [join $pin_layers {, }] over the pins from $row_left to $row_right um, below $pin_top um"
  puts "abstract: blocked [llength $row_metal] shapes of the slice's own metal in the row again"
}
