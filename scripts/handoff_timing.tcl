# Port paths of the routed top and of its timing view

set corner $::env(CORNER)
set side $::env(SIDE)
set inputs $::env(INPUTS)
set outputs $::env(OUTPUTS)
set suffix [string tolower $corner]

# load the routed top with its parasitics, or the view of this corner in a wrapper
if {$side eq "routed"} {
  source $::env(FLOW_DIR)/dce_top/setup.tcl
  set ::env(SLICE_LIB) $::env(SLICE_VIEWS)/dce_slice_$suffix.lib
  source $::env(FLOW_DIR)/scripts/libraries.tcl
  read_db $::env(RESULTS)/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(RESULTS)/final.spef
} else {
  read_liberty $::env(VIEWS)/dce_top_$suffix.lib

  # wrap the view in a module with the top's own ports
  set channel [open $::env(RESULTS)/final.v]
  set text [read $channel]
  close $channel
  if {![regexp {module dce_top \(([^;]*)\);} $text -> port_list]} {
    error "handoff timing: no module dce_top in $::env(RESULTS)/final.v"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $text]
  set wrapper $::env(OUT)/dce_top_model_$suffix.v
  set channel [open $wrapper w]
  puts $channel "module dce_top_model ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  dce_top u_model ([join [lmap port $ports {format {.%s(%s)} $port $port}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design dce_top_model

  # take the period from the func constraints
  set channel [open $::env(SDC)]
  set constraints [read $channel]
  close $channel
  if {![regexp {set core_period (\S+)} $constraints -> core_period]} {
    error "handoff timing: no core_period in $::env(SDC)"
  }

  # The view holds the tree and the derates of its checks, so only the clock, the
  # uncertainty and the load of the func constraints are given here.
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup 35 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]
}

# time every chosen port from or to the clock pin at the die edge
set_input_delay 0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [get_ports $outputs]

proc slack_of {direction port delay} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay]
  if {![llength $paths]} {
    error "handoff timing: no $delay path $direction $port"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# slack of each port path, max for setup and min for hold
proc port_slacks {inputs outputs} {
  set found {}
  foreach port $inputs {
    foreach delay {max min} {
      dict set found [list $port $delay] [slack_of -from $port $delay]
    }
  }
  foreach port $outputs {
    foreach delay {max min} {
      dict set found [list $port $delay] [slack_of -to $port $delay]
    }
  }
  return $found
}

if {$side eq "routed"} {
  foreach port $inputs {
    report_checks -from [get_ports $port] -path_delay min_max -digits 1
  }
  foreach port $outputs {
    report_checks -to [get_ports $port] -path_delay min_max -digits 1
  }
  set channel [open $::env(OUT)/routed_$suffix.result w]
  dict for {key slack} [port_slacks $inputs $outputs] {
    puts $channel [join [list {*}$key $slack] { }]
    puts "handoff timing: $corner routed [join $key { }] slack $slack ps"
  }
  close $channel
  exit
}

# the view as written, then with the kit's cell derates on the wrapper
set plain [port_slacks $inputs $outputs]
foreach port $outputs {
  report_checks -to [get_ports $port] -path_delay min_max -digits 1
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set derated [port_slacks $inputs $outputs]

set channel [open $::env(OUT)/routed_$suffix.result]
set routed [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(OUT)/compare_$suffix.txt w]
foreach line $routed {
  lassign $line port delay slack
  set key [list $port $delay]
  set row [list $corner $port [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
    [dict get $plain $key] [dict get $derated $key] [format %.1f [expr {[dict get $derated $key] - $slack}]]]
  puts $channel [join $row { }]
  puts "handoff timing: [join $row { }]"
}
close $channel
