# Constraints of one mode on the routed level

set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/corners.tcl
file mkdir [file dirname $::env(OUT)]

# read the mode's constraints at both corners with the tree built, as the finish stage does
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)
puts "mode sdc: wrote $::env(OUT)"
