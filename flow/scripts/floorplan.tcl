# Floorplan stage

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/read_design.tcl
source $flow_dir/scripts/scan.tcl

# die, macros, blockages and pins
source $flow_dir/$::env(DESIGN)/floorplan.tcl

# swap in scan flops before anything is placed
scan_replace_flops

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep the revision tie pairs
if {[info exists revision_ties]} {
  source $flow_dir/scripts/revision.tcl
  keep_revision_pairs [revision_pairs $revision_ties $revision_bits]
}

# spare groups, placed for good before anything else
source $flow_dir/scripts/rows.tcl
source $flow_dir/scripts/spares.tcl
insert_spare_groups $spare_pitch $spare_reach $spare_channel_margin $spare_channel_width $spare_clock

# power grid
source $flow_dir/scripts/pdn.tcl

# save
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
