# Liberty power at the peak activity

set platform $::env(PLATFORM_DIR)
set design $::env(LEVEL)
set corner TT
source $::env(FLOW_DIR)/$design/setup.tcl

# read the cells, the macros and the slice's abstract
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
source $::env(FLOW_DIR)/scripts/libraries.tcl

# link and constrain
read_verilog $::env(NETLIST)
link_design $design
read_sdc [file join constraints $design.func.sdc]

# annotate the register outputs and the input ports
proc set_activity {pin activity duty} {
  if {$activity > 0} {
    set_power_activity -pins [get_pins $pin] -activity $activity -duty $duty
  } else {
    set_power_activity -pins [get_pins $pin] -activity 1e-9 -duty $duty
  }
}
proc set_port_activity {port activity duty} {
  set activity [expr {max($activity, 1e-9)}]
  set_power_activity -input_ports [get_ports $port] -activity $activity -duty $duty
}
source $::env(ACTIVITY)
puts "power: activity read from $::env(ACTIVITY)"

# write each instance's power in watts
set out [open $::env(POWER_OUT) w]
set count 0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage] "\t"]
  incr count
}
close $out
puts "power: wrote $count instances to $::env(POWER_OUT)"
report_power
