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
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A quick placement by wire length places the flops for stitching.
global_placement -density $place_density
scan_stitch

# timing-driven placement from there
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
file delete $reports/check_placement.rpt
check_placement -verbose -report_file_name $reports/check_placement.rpt

# reports at SS
estimate_parasitics -placement
set report $reports/place.rpt
file delete $report
foreach command {
  report_design_area
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_checks -path_delay max -group_path_count 5 -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -append -file $report $command
}

# save
write_db $results/place.odb
write_def $results/place.def

# congestion estimate from a global route, not saved
tee -file $reports/congestion.rpt {global_route -allow_congestion -verbose}
