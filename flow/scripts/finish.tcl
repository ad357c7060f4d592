# Finish stage

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/corners.tcl
source $flow_dir/scripts/stage.tcl
source $flow_dir/scripts/clock_report.tcl

# load the routed layout and the constraints with the tree
read_db $results/route.odb
source $flow_dir/$::env(DESIGN)/clock.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# check that the spare groups stand as placed
source $flow_dir/scripts/spares.tcl
check_spare_groups

# save the layout, and the netlist without fill and taps
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $results/final.v

# extract at both corners from the one set of rules that the kit has
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# write the constraints as the timer holds them, clocks propagated
write_sdc $results/final.sdc

# report both corners
report_clock_arrivals $reports/clock_arrival_final.rpt [concat $macro_masters $block_masters]
report_corners $reports/final.rpt
tee -append -file $reports/final.rpt report_design_area
