# Steps shared by the stages after placement

# Read the constraints, and stop on any query that matches nothing, since the timer only
# warns and the constraint behind it is then lost.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\..*$} $messages]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] queries of $sdc match nothing: [lindex $unmatched 0]"
  }
}

# Write the worst setup and hold slack of each corner, the totals and the limits to a report.
proc report_corners {report} {
  file delete $report
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      tee -append -file $report [list report_checks -path_delay $delay -scenes $scene -format slack_only]
    }
  }
  foreach command {
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew capacitance fanout}}
    {report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew capacitance fanout}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -append -file $report $command
  }
}

# Check the routes with the router's own rules, and return the markers and the signal nets
# that they name.
proc check_routes {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  return [list [regexp -all -line {^violation type:} $text] $nets]
}

# Put a buffer between each port and the logic that it meets directly, as sign-off asks of
# every port that switches, and keep the ports' nets from later repairs. Clock ports keep
# their trees.
proc buffer_bare_ports {buffer_cell} {
  set buffered 0
  set port_nets {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    if {$name in $clock_ports} {
      continue
    }
    lappend port_nets $port
    set driver ""
    set bare {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$cell getName]
      } elseif {![regexp {^(BUF|INV|HB)} [$cell getName]]} {
        lappend bare [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[$port getIoType] eq "INPUT" && [llength $bare] > 0} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $bare -buffer_name port_buffer
      incr buffered
    } elseif {[$port getIoType] eq "OUTPUT" && ([llength $bare] > 0 || ![regexp {^(BUF|INV|HB)} $driver])} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] -buffer_name port_buffer
      incr buffered
    }
  }
  set_dont_touch [get_nets [lmap port $port_nets {[$port getNet] getName}]]
  puts "ports: put a buffer at $buffered ports"
}

# Return the signal nets with wires inside a routing obstruction of their layer that belongs
# to no instance. The router's own check leaves out wires in obstructions that spare supply nets.
proc nets_in_obstructions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
      continue
    }
    set box [$obstruction getBBox]
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $boxes $layer]} {
        continue
      }
      foreach box [dict get $boxes $layer] {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}
