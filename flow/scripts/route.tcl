# Routing stage

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/corners.tcl
source $flow_dir/scripts/stage.tcl
source tools/pnr_repair.tcl

# load the clock tree, the repair settings and the constraints
read_db $results/cts.odb
source $flow_dir/$::env(DESIGN)/eco.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
source $flow_dir/$::env(DESIGN)/clock.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# close the gap that some SRAMs leave on M4 between their pin edge and their obstruction
# The fakeregfiles obstruct M4 only from 0.1 um inside their pin edge, while their supply pins
# start at 0.048 um, so the router ran wires past the pins onto the supply pins. The fakerams
# obstruct M4 from the edge, and the router ends its wires at their pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} {
    continue
  }
  set obstruction_edge [$master getWidth]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set obstruction_edge [expr {min($obstruction_edge, [$box xMin])}]
    }
  }
  if {$obstruction_edge == 0} {
    continue
  }
  set bbox [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set left [$bbox xMin]
    set right [expr {[$bbox xMin] + $obstruction_edge}]
  } else {
    set left [expr {[$bbox xMax] - $obstruction_edge}]
    set right [$bbox xMax]
  }
  create_obstruction -layer M4 -except_pg -inst [$inst getName] -region [list \
    [expr {double($left) / $dbu}] [expr {double([$bbox yMin]) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double([$bbox yMax]) / $dbu}]]
  incr closed
}
puts "route: closed the M4 gap at the pin edge of $closed SRAMs"

# route globally
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
tee -file $reports/global_route.rpt \
  [list global_route -congestion_report_file $reports/congestion_route.rpt -verbose]

# repair on the global routes, then route the changes again
repair_to_limits_only
estimate_parasitics -global_routing
foreach pin [get_pins -quiet $route_buffered_pins] {
  insert_buffer -buffer_cell $port_buffer -load_pins [get_full_name $pin] -buffer_name block_pin_buffer \
    -net_name block_pin_net
}
if {[llength $route_buffered_pins] > 0} {
  puts "route: [llength [get_pins -quiet $route_buffered_pins]] block pins buffered on their own"
}
if {$route_slew_margin ne ""} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
}
repair_timing -setup -setup_margin $setup_margin

# repair hold once, at both corners, on the global routes
# Keep the setup margin here too. Without it the hold buffers on the slice's inputs took
# their paths' setup slack to zero, and routing then left them up to 7 ps short.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent $hold_buffer_percent
buffer_bare_ports $port_buffer
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $reports/global_route_timing.rpt

# check antennas on the global routes
# The kit's technology LEF has no antenna rules and no diode cell, so any finding stops the stage.
set antenna_faults [check_antennas -report_file $reports/antenna_global.rpt]
if {$antenna_faults > 0} {
  error "route: $antenna_faults antenna violations, and the kit has no diode"
}
puts "route: no antenna violation on the global routes"

# route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
lassign [check_routes $reports/route_drc_check.rpt] drc_count drc_nets
set blocked_nets [nets_in_obstructions]
puts "route: $drc_count router violations and [llength $blocked_nets] nets in obstructions"

# route the nets that are still marked or in obstructions again, each time ahead of all
# others, and take a pass back if it leaves more faults
for {set pass 1} {$pass <= $reroute_passes && [llength $drc_nets] + [llength $blocked_nets] > 0} {incr pass} {
  set nets [lsort -unique [concat $drc_nets $blocked_nets]]
  set before [list $drc_count $drc_nets $blocked_nets]
  begin_trial
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -first_nets $nets -output_drc $reports/route_drc.rpt -verbose 0
  lassign [check_routes $reports/route_drc_check.rpt] drc_count drc_nets
  set blocked_nets [nets_in_obstructions]
  puts "route: pass $pass routed [llength $nets] nets first, $drc_count router violations and\
    [llength $blocked_nets] nets in obstructions"
  if {$drc_count + [llength $blocked_nets] >= [lindex $before 0] + [llength [lindex $before 2]]} {
    end_trial -undo
    lassign $before drc_count drc_nets blocked_nets
    puts "route: pass $pass taken back"
    break
  }
  end_trial -keep
}

# check antennas on the detailed routes
set antenna_faults [check_antennas -report_file $reports/antenna_route.rpt]
if {$antenna_faults > 0} {
  error "route: $antenna_faults antenna violations after detailed routing"
}

# fill every gap in the rows, beside the taps
filler_placement $fill_masters
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
file delete $reports/check_placement_route.rpt
check_placement -verbose -report_file_name $reports/check_placement_route.rpt

# check that the rows are full: the cells in them cover every site
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($row_area - $cell_area) > 0.5 * $row_area * 1e-9} {
  error "route: cells cover [format %.4f [expr {$cell_area / $row_area * 100}]]% of the rows, not all"
}
puts "route: every row is filled"

# check the wiring and the routes
set wiring_faults [check_wiring]
lassign [check_routes $reports/route_drc_check.rpt] drc_count drc_nets
set blocked_nets [nets_in_obstructions]
puts "route: $drc_count router violations, $wiring_faults wiring faults,\
  [llength $blocked_nets] nets in obstructions [lrange $blocked_nets 0 9]"

# save, before extraction drops the router's patches
write_db $results/route.odb
write_def $results/route.def

# time the extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_corners $reports/route.rpt
tee -append -file $reports/route.rpt report_design_area
