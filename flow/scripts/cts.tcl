# Clock tree stage

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/corners.tcl
source $flow_dir/scripts/stage.tcl
source $flow_dir/scripts/clock_report.tcl

# load the placement and its constraints
read_db $results/place.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# read the level's wire values, tree cells, limits and repair settings
source $flow_dir/$::env(DESIGN)/clock.tcl
source $flow_dir/$::env(DESIGN)/eco.tcl

# buffer the ports
buffer_bare_ports $port_buffer

# build the level's own trunk, up to the hub from which the tree grows
if {$clock_trunk} {
  source $flow_dir/scripts/trunk.tcl
}

# build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew

# feed the hardened blocks from the hub, balanced against their insertion delay
if {$clock_trunk} {
  source $flow_dir/scripts/trunk_blocks.tcl
}

# Port budgets follow the tree from here, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# report the clock arrivals before repair
report_clock_arrivals $reports/clock_tree.rpt [concat $macro_masters $block_masters]

# repair setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement
file delete $reports/check_placement_cts.rpt
check_placement -verbose -report_file_name $reports/check_placement_cts.rpt

# report both corners
estimate_parasitics -placement
report_clock_arrivals $reports/clock_arrival_cts.rpt [concat $macro_masters $block_masters]
report_corners $reports/cts.rpt
tee -append -file $reports/cts.rpt report_design_area

# save
write_db $results/cts.odb
write_def $results/cts.def
