# Patch mapping onto spare cells

# The words are the patch, the mapped netlist, a list of cells to leave out, and the
# Liberty of the spare kinds.
lassign $argv patch_file netlist_file left_out
set liberty_files [lrange $argv 3 end]

set_thread_count 1
foreach liberty $liberty_files {
  read_liberty $liberty
}

# keep to the cells that the spares still offer, with no buffers at the ports
if {[llength $left_out] > 0} {
  set_dont_use $left_out
}
set_port_buffer -none
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
read_rtl -top eco_patch $patch_file

# map for area, as the spares are few
synthesize -goal area
report_cell_usage
write_netlist $netlist_file
puts "eco_map: wrote $netlist_file"
