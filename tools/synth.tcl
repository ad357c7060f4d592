# Synthesis of one level

# MACROS are the kit's macros by name, or Liberty files by path (a timing view
# of a black box). SLVT is "all", "none" or the SLVT cells that stay allowed.
lassign $argv top out_dir sdc_file file_list macros blackboxes slvt_cells
puts "synth: $top into $out_dir"

set_thread_count 4

# read the slow corner of every Vt, macros last as their unit is ns
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macros {
  if {[string first / $macro] >= 0} {
    read_liberty $macro
  } else {
    read_liberty $lib_dir/$macro.lib
  }
}

# bar the platform's weak cells, scan flops and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_*}

# limit SLVT where the level needs it
if {$slvt_cells ne "all"} {
  set_dont_use {*_ASAP7_75t_SL}
  if {$slvt_cells ne "none"} {
    unset_dont_use $slvt_cells
  }
}

# read the RTL, with hardened blocks as black boxes
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list_file
set rtl_options [list -top $top -ignore_assertions]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files
puts "synth: [llength $files] RTL files, black boxes: $blackboxes"

# keep every register of the RTL, storing its own value, for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# gate clocks with the kit's ICG
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $sdc_file

puts "synth: synthesizing"
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_memories > $out_dir/memories.rpt
report_self_check > $out_dir/self_check.rpt

# count cells as sign-off does: logic_cells leaves out buffers and ties
set counts [dict create cells 0 buffers 0 ties 0 inverters 0 macros 0 clock_gates 0 flops 0 slvt 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    dict incr counts flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set standard_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts slvt_share [format %.1f [expr {100.0 * [dict get $counts slvt] / $standard_cells}]]

# count flops by clock
foreach clock [get_clocks *] {
  set flops 0
  foreach cell [all_registers -clock $clock -cells] {
    if {![get_property $cell is_macro]} {
      incr flops
    }
  }
  dict set counts flops_[get_property $clock name] $flops
}
dict set counts worst_slack [format %.1f [worst_slack -max]]

set report [open $out_dir/cells.rpt w]
dict for {key value} $counts {
  puts $report [format "%-18s %s" $key $value]
}
close $report
puts "synth: [dict get $counts logic_cells] logic cells, [dict get $counts flops] flops,\
  SLVT [dict get $counts slvt_share]%, worst slack [dict get $counts worst_slack] ps"

# refuse a netlist over the SLVT share that the specification allows
if {[dict get $counts slvt_share] >= 28.0} {
  error "SLVT share [dict get $counts slvt_share]% is not under 28%: restrict SLVT"
}

# netlist and the stages that guide the equivalence check
write_hints $out_dir/stages
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
