# Static drop at the peak run's power

set platform $::env(PLATFORM_DIR)
set design $::env(LEVEL)
set work $::env(WORK)
set corner TT
source $::env(FLOW_DIR)/$design/setup.tcl

# read the placed level at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SLICE_LIB)]} {
  read_lef [file join [file dirname $::env(SLICE_LIB)] dce_slice.lef]
}
read_def $::env(DEF)
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_sdc [file join constraints $design.func.sdc]
source $platform/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# annotate the peak activity, then the macros' and slices' power
proc set_activity {pin activity duty} {
  set_power_activity -pins [get_pins $pin] -activity [expr {max($activity, 1e-9)}] -duty $duty
}
proc set_port_activity {port activity duty} {
  set_power_activity -input_ports [get_ports $port] -activity [expr {max($activity, 1e-9)}] -duty $duty
}
source $::env(ACTIVITY)
source $::env(INST_POWER)
report_power

# analyze each rail from each set of feed points
foreach case $::env(CASES) {
  lassign [split $case :] name sources
  foreach net {VDD VSS} {
    puts "ir: case $name net $net"
    if {$sources eq "pins"} {
      analyze_power_grid -net $net -source_type FULL \
        -voltage_file $work/ir_${design}_${name}_$net.csv
    } else {
      analyze_power_grid -net $net -vsrc $work/$sources.$net \
        -voltage_file $work/ir_${design}_${name}_$net.csv
    }
  }
}
