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
    lappend kept $line
  }
  set channel [open $results/abstract/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "abstract: opened $opened obstructions on [join $pin_layers {, }] over the pins from $row_left to $row_right um, below $pin_top um"
}
