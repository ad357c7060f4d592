# dce_top constraints of both modes

set here [file dirname [info script]]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {fabric_clk jtag_tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk jtag_tck}]

# propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $here kit.sdc]

# derate the macros, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan_en and test_mode are held at 0 in func and at 1 in shift
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# port budgets, alike in both modes, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set jtag_outside [at_mean_arrival jtag_tck]

# The flow keeps extra hold slack at the inputs alone (port_hold_margin, ps).
# Flat timing takes the budgets' reference register among the slices' registers
# too, and so reads the inputs' hold paths shorter than the top does alone.
# Sign-off and flat timing leave it unset, so the minimum budget stays 0.
if {![info exists ::port_hold_margin]} {
  set ::port_hold_margin 0
}

proc port_budget {outside delay ports} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min [expr {-$::port_hold_margin}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# stream in, write port and status
port_budget $core_outside 530 s_axis_*
port_budget $core_outside 640 m_axi_*
port_budget $core_outside 470 sts_*

# AHB slave and its reset, which is released on fabric_clk
port_budget $fabric_outside 1000 ahb_*
port_budget $fabric_outside 1000 fabric_rst_n

# TAP
port_budget $jtag_outside [expr {0.4 * $jtag_period}] {jtag_tms jtag_tdi jtag_tdo}

# scan chains, of which bit 64 is the fabric domain's and all others are on core_clk
# In func the chains carry nothing, though the last flop of each still drives
# scan_out. There the ports take the budgets of their neighbours on the south
# edge, the status port and the AHB port.
set fabric_chains [get_ports {scan_in[64] scan_out[64]}]
set core_chains [delete_from_list [get_ports {scan_in* scan_out*}] $fabric_chains]
if {$sdc_mode eq "shift"} {
  port_budget $core_outside 3000 $core_chains
  port_budget $fabric_outside 3000 $fabric_chains
} else {
  port_budget $core_outside 470 $core_chains
  port_budget $fabric_outside 1000 $fabric_chains
}

# asynchronous reset inputs
# core_por_n and core_rst_n have no phase to core_clk. In func each enters a
# two-flop synchronizer. In shift, test_mode bypasses the synchronizers, and
# core_por_n reaches the core's flops directly. A bound of one core period
# keeps every flop that sees a reset in the same cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_por_n core_rst_n}]
# No hold check, because the synchronizer and not the clock edge decides when
# the reset is seen.
set_false_path -hold -from [get_ports {core_por_n core_rst_n}]
# jtag_trst_n clears the TAP asynchronously and has no phase to jtag_tck. It
# takes the bound of the other TAP inputs, 40% of the period.
set_max_delay [expr {0.4 * $jtag_period}] -ignore_clock_latency -from [get_ports jtag_trst_n]
# No removal check. With TMS held high while TRST is released, a TAP flop that
# sees the release a cycle late still holds Test-Logic-Reset.
set_false_path -hold -from [get_ports jtag_trst_n]

# clock crossings
# The three clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or in data held stable by a four-phase handshake, so a path
# needs only a bound on its delay. The bound is one period of core_clk, the
# fastest clock. fabric_clk and jtag_tck have no paths between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold check from fabric_clk to core_clk, because the synchronizers and the
# handshake decide when the data is taken.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Bound the status synchronizers, acknowledges and counter snapshots into fabric_clk.
# The BIST status is read as one word, which needs this bound below the fabric period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold check from core_clk to fabric_clk, because the synchronizers and the
# handshake decide when the data is taken.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bound the memory BIST start request and its held fault select from the TAP
# into core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# No hold check from jtag_tck to core_clk, because the start request is taken
# through a synchronizer, which also qualifies the held fault select.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# Bound the memory BIST status and the start acknowledge into jtag_tck. The status
# is read as one word, which needs this bound below the TCK period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
# No hold check from core_clk to jtag_tck, because status and acknowledge are
# taken through synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
