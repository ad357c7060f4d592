# Clock arrival report

# Return the arrival of a clock's edge at a pin in one scene, midway between early and late,
# or an empty string where the clock does not reach it.
proc clock_arrival_at {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  foreach line [split $text \n] {
    if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$rise_early ne "---"} {
      return [expr {($rise_early + $rise_late) / 2.0}]
    }
    if {$fall_early ne "---"} {
      return [expr {($fall_early + $fall_late) / 2.0}]
    }
  }
  return ""
}

# Return the clock pins of the registers at the ends of timed paths from inputs, and of
# those that start paths to outputs, as sign-off counts them.
proc port_register_clock_pins {} {
  set port_cells {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  with_output_to_variable ends [list report_checks -from $inputs -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -format end]
  foreach line [split $ends \n] {
    if {[regexp {^(\S+)/\S+ \(} $line -> cell]} {
      dict set port_cells $cell 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [$pin instance]] 1
    }
  }
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      lappend found $pin
    }
  }
  return $found
}

# Write, for each clock and scene, the least, greatest and mean arrival at register clock
# pins, at the registers on port paths and at the clock pins of the given macro masters.
proc report_clock_arrivals {report macros} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macros} {
      lappend macro_pins $pin
    } else {
      lappend registers $pin
    }
  }
  set port_registers {}
  foreach pin [port_register_clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} {
      lappend port_registers $pin
    }
  }
  set channel [open $report w]
  set heading [format "%-12s %-6s %-15s %6s %8s %8s %8s %8s" clock scene sinks count min max mean spread]
  puts $channel $heading
  puts $heading
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach scene $scenes {
      foreach {group pins} [list registers $registers port_registers $port_registers macros $macro_pins] {
        set times {}
        foreach pin $pins {
          set time [clock_arrival_at $pin $scene $clock]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {[llength $times] == 0} {
          continue
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-12s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene $group \
          [llength $times] $least $most $mean [expr {$most - $least}]]
        puts $channel $line
        puts $line
      }
    }
  }
  close $channel
}
