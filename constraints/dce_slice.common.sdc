# dce_slice constraints of both modes

set here [file dirname [info script]]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $here kit.sdc]

# load the outputs as the top's wires do
# The top's routes from a slice pin across the channel to the band reach 28.9 fF,
# against the kit's 4 fF, and sign-off failed the slew of three such pins.
set_load 30 [all_outputs]

# derate the macros, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en and test_mode are held at 0 in func and at 1 in shift
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# ports
# Every port is registered inside, and the slice owns 25% of the period on
# each side, so 75% lies outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.75 * $core_period}]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
