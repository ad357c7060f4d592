# Read the netlist

set platform $::env(PLATFORM_DIR)

# read the technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}

source $::env(FLOW_DIR)/scripts/libraries.tcl

# link and constrain
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
