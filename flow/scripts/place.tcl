# Placement stage

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/libraries.tcl
source $flow_dir/scripts/scan.tcl

# load the floorplan
read_db $results/floorplan.odb

# check the macros: placed, inside the core, on the grid, pins kept on a vertical edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {![$inst isPlaced]} {
    lappend faults unplaced
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {[llength $faults] > 0} {
    lappend bad_macros "[$inst getName] ([join $faults {, }])"
  }
}
if {[llength $bad_macros] > 0} {
  error "place: [llength $bad_macros] illegal macros: [join [lrange $bad_macros 0 4] {; }]"
}
puts "place: every macro is inside the core, on the grid and in R0, MX, MY or R180"

# read the constraints
# A query that finds nothing is only a warning to the timer, and the constraint behind it
# is then silently lost, so the stage stops on it.
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\..*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "place: [llength $unmatched] queries of $::env(SDC) match nothing: [lindex $unmatched 0]"
}

source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A quick placement by wire length places the flops for stitching.
global_placement -density $place_density
scan_stitch

# timing- and routability-driven placement from there
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# fix the revision tie pairs near the logic that reads them
if {[info exists revision_ties]} {
  source $flow_dir/scripts/rows.tcl
  source $flow_dir/scripts/revision.tcl
  place_revision_pairs [revision_pairs $revision_ties $revision_bits] $revision_module $revision_band_masters
}

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
improve_placement
file delete $reports/check_placement.rpt
check_placement -verbose -report_file_name $reports/check_placement.rpt

# check the constraints against the placed netlist
# The timer also lists endpoints that only a set_max_delay from an unclocked port bounds,
# such as the first stage of a reset synchronizer. Those have a finite slack and pass.
set clean [tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}]
set open_ends {}
set bounded {}
set finding ""
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.+?)\.?$} $line -> finding]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[string match unconstrained* $finding] && [llength $object] == 1 &&
      abs([get_property $object slack_max]) < 1e29} {
    lappend bounded $name
  } else {
    lappend open_ends "$finding: $name"
  }
}
foreach name $bounded {
  puts "place: $name is bounded by a path delay alone"
}
if {[llength $open_ends] > 0 || (!$clean && [llength $bounded] == 0)} {
  error "place: [llength $open_ends] unconstrained endpoints or unclocked registers, listed above"
}

# check that every supply pin is on a supply net of its kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  error "place: [llength $loose] supply pins on no supply net: [join [lrange $loose 0 4] {, }]"
}
puts "place: every supply pin is on a supply net"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

# reports at SS
estimate_parasitics -placement
set report $reports/place.rpt
file delete $report
foreach command {
  report_design_area
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_checks -path_delay max -group_path_count 5 -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $report $command
}

# save
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# congestion estimate from a global route, not saved
tee -file $reports/congestion.rpt {global_route -allow_congestion -verbose}
