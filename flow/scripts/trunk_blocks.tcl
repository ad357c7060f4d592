# Clock feed of the hardened blocks from the trunk's hub, balanced against their insertion delay

# Return the insertion delay (max_clock_tree_path, rising) of a clock pin in a Liberty file,
# read from its table at the given input slew.
proc liberty_insertion_delay {file pin_name slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\s*\\(\"?$pin_name\"?\\)" $text found]} {
    error "trunk: no pin $pin_name in $file"
  }
  set pin_text [string range $text [lindex $found 0] [expr {[lindex $found 0] + 20000}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)} \
      $pin_text -> template values]} {
    error "trunk: no max_clock_tree_path for $pin_name in $file"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  if {![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[-0-9.,\]+)\"\\)" $text -> index]} {
    error "trunk: no template $template in $file"
  }
  set index [split $index ,]
  # interpolate between the two entries around the slew, or hold the end values
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {incr k} {}
  set low [lindex $index [expr {$k - 1}]]
  set high [lindex $index $k]
  set share [expr {max(0.0, min(1.0, double($slew - $low) / ($high - $low)))}]
  set before [lindex $values [expr {$k - 1}]]
  return [expr {$before + $share * ([lindex $values $k] - $before)}]
}

# Return the mean arrival of a clock at the registers of the band (blocks and SRAMs left out).
proc band_mean_arrival {scene clock skipped} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $skipped} {
      continue
    }
    set time [clock_arrival_at $pin $scene $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set block_clock_name [[[lindex $block_pins 0] getMTerm] getName]

# drive the blocks' clock pins as an H from the hub: a root buffer beside the hub, and a
# buffer for each side, midway between the clock pins of its two blocks
set hub_box [$hub getBBox]
set hub_x [$hub_box xMin]
set hub_y [$hub_box yMin]
set feed_root [odb::dbInst_create $block $trunk_master clock_block_root]
$feed_root setLocation $hub_x [expr {$hub_y + 2 * [$hub_box dy]}]
$feed_root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_block_net]
$root_net setSigType CLOCK
[$feed_root findITerm A] connect $hub_net
[$feed_root findITerm Y] connect $root_net
set feed_nets [list $root_net]
foreach side {west east} {
  set pins {}
  foreach iterm $block_pins {
    set x [[$iterm getBBox] xMin]
    if {($side eq "west") == ($x < $hub_x)} {
      lappend pins $iterm
    }
  }
  set xs [lmap iterm $pins {[$iterm getBBox] xMin}]
  set feed [odb::dbInst_create $block $trunk_master clock_block_$side]
  $feed setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] $hub_y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clock_block_${side}_net]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $root_net
  [$feed findITerm Y] connect $feed_net
  foreach iterm $pins {
    $iterm connect $feed_net
  }
  lappend feed_nets $feed_net
  puts "trunk: [$feed getName] feeds [llength $pins] blocks"
}
detailed_placement
estimate_parasitics -placement

# read the blocks' insertion delay from their timing views, at the slew that the feed gives
set block_pin_names [lmap iterm $block_pins {get_full_name [get_pins "[[$iterm getInst] getName]/$block_clock_name"]}]
set feed_slew [tcl::mathfunc::max {*}[lmap name $block_pin_names {get_property [get_pins $name] slew_max_rise}]]
set insertion [dict create \
  slow [liberty_insertion_delay $::env(SLICE_LIB_SS) $block_clock_name $feed_slew] \
  fast [liberty_insertion_delay $::env(SLICE_LIB_FF) $block_clock_name $feed_slew]]
puts [format "trunk: the blocks' insertion delay at a slew of %.1f ps is %.1f ps slow, %.1f ps fast" \
  $feed_slew [dict get $insertion slow] [dict get $insertion fast]]

# Delay the early side one buffer at a time, until the blocks' registers and the band's
# registers meet at the slow corner within half a buffer.
set skipped [concat $block_masters $macro_masters]
for {set round 0} {$round < $trunk_balance_rounds} {incr round} {
  set band [band_mean_arrival slow $trunk_clock $skipped]
  set pins [lmap name $block_pin_names {clock_arrival_at [get_pins $name] slow $trunk_clock}]
  set blocks [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $insertion slow]}]
  set gap [expr {$band - $blocks}]
  puts [format "trunk: round %d, band registers at %.1f ps, block registers at %.1f ps" $round $band $blocks]
  if {abs($gap) <= $trunk_balance_tolerance} {
    break
  }
  # delay the early side by one buffer at the hub
  if {$gap > 0} {
    insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins clock_block_root/A] \
      -buffer_name clock_block_delay
  } else {
    set loads [lmap iterm [$hub_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_block_root"} continue
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $loads -buffer_name clock_band_delay
  }
  detailed_placement
  estimate_parasitics -placement
}

# report the fast corner
set band [band_mean_arrival fast $trunk_clock $skipped]
set pins [lmap name $block_pin_names {clock_arrival_at [get_pins $name] fast $trunk_clock}]
set blocks [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $insertion fast]}]
puts [format "trunk: fast corner, band registers at %.1f ps, block registers at %.1f ps" $band $blocks]

# keep the feed as it stands
set_dont_touch [get_cells -quiet {clock_block_* clock_band_delay*}]
set_dont_touch [get_nets [lmap net $feed_nets {$net getName}]]
