# Abstract views of the placed slice

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set corner $::env(CORNER)
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/libraries.tcl

read_db $results/place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing view of this corner only
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $results/abstract/${design}_$name.lib

# The M6 stripes are left to the top, so drop their blockages before the LEF is written.
if {$corner eq "SS"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $results/abstract/$design.lef
}
