# Flat timing of dce_top and its four slices

# read the settings
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set out $::env(OUT)
set mode $::env(MODE)
set lib_corner $::env(CORNER)
set sdc_dir $::env(SDC_DIR)
set period_scale [expr {[info exists ::env(PERIOD_SCALE)] ? $::env(PERIOD_SCALE) : 1.0}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set crossing_paths 5
file mkdir $out
set tag ${mode}_$lib_corner
puts "flat: mode $mode, corner $lib_corner, constraints from $sdc_dir"

# scale the clock periods of a copy of the constraints
if {$period_scale != 1.0} {
  set scaled $out/sdc_$tag
  file mkdir $scaled
  foreach name [glob $sdc_dir/*.sdc] {
    set channel [open $name]
    set text [read $channel]
    close $channel
    foreach {line variable period} [regexp -all -inline -line {^set (\w+_period) (\d+)$} $text] {
      set text [string map [list $line "set $variable [expr {$period * $period_scale}]"] $text]
    }
    set channel [open $scaled/[file tail $name] w]
    puts -nonewline $channel $text
    close $channel
  }
  set sdc_dir $scaled
  puts "flat: periods scaled by $period_scale in $sdc_dir"
}

# read the cell libraries of the corner
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $lib_dates {
    set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${date}.lib
    if {[file exists $name.gz]} {
      set name $name.gz
    }
    read_liberty $name
  }
}

# read the macros' typical views last, since their unit is ns
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
puts "flat: libraries read"

# read both final netlists and link the top
read_verilog $build/dce_top/final.v
read_verilog $build/dce_slice/final.v
link_design dce_top
puts "flat: linked dce_top, [llength [get_cells -hierarchical *]] instances"

# read the top's parasitics, then the slice's under each instance
read_spef $build/dce_top/final.spef
foreach slice $slices {
  read_spef -path $slice $build/dce_slice/final.spef
}
puts "flat: parasitics read"

# read the top's constraints of the mode, clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_dir/dce_top.$mode.sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "flat: clock [get_name $clock] period [get_property $clock period]"
}

# derate the slice's macros as the slice's constraints do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# time every path
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat: worst setup $setup, hold $hold"

# report the worst paths
set report $out/$tag.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew capacitance} > $report
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew capacitance} >> $report

# report the worst paths through the slices' boundary pins
set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
set crossing_report $out/${tag}_crossing.rpt
report_checks -path_delay max -through $boundary -group_path_count $crossing_paths \
  -endpoint_path_count 1 -format end > $crossing_report
report_checks -path_delay min -through $boundary -group_path_count $crossing_paths \
  -endpoint_path_count 1 -format end >> $crossing_report
report_checks -path_delay max -through $boundary -digits 1 >> $crossing_report
report_checks -path_delay min -through $boundary -digits 1 >> $crossing_report

# take the worst crossing slack of each slice
set crossing {}
foreach slice $slices {
  set pins [get_pins $slice/*]
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set crossing $slice $delay $worst
  }
  puts "flat: $slice crossing setup [dict get $crossing $slice max], hold [dict get $crossing $slice min]"
}

# write one line of results
set line [list $mode $lib_corner [format %.1f $setup] [format %.1f $hold]]
foreach slice $slices {
  foreach delay {max min} {
    set value [dict get $crossing $slice $delay]
    lappend line [expr {$value eq "" ? "none" : [format %.1f $value]}]
  }
}
set channel [open $out/$tag.result w]
puts $channel $line
close $channel
puts "flat: results in $out/$tag.result, paths in $report and $crossing_report"

# fail on negative slack
if {$setup < 0 || $hold < 0} {
  puts "flat: FAIL, negative slack in $mode at $lib_corner"
  exit 1
}
puts "flat: pass, $mode at $lib_corner"
exit 0
