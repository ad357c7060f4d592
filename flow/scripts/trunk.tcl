# Clock trunk of the top: from the clock pin up the channel to the band centre

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# find the clock port and the hardened blocks that it reaches
set port [$block findBTerm $trunk_clock]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set block_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $block_masters} {
    lappend block_pins $iterm
  }
}
puts "trunk: $trunk_clock at ([expr {$port_x / $dbu}], [expr {$port_y / $dbu}]) reaches [llength $block_pins] hardened blocks"

# find the channel between the two blocks next to the port, and the band's centre
set south {}
set north {}
foreach iterm $block_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    lappend south $box
  } else {
    lappend north $box
  }
}
if {[llength $south] != 2 || [llength $north] != 2} {
  error "trunk: expected two blocks on each side of the band, found [llength $south] and [llength $north]"
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south] west east
set channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
set band_bottom [$west yMax]
set band_top [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
set hub_y [expr {($band_bottom + $band_top) / 2}]
puts "trunk: channel at x [expr {$channel_x / $dbu}], band from y [expr {$band_bottom / $dbu}] to [expr {$band_top / $dbu}]"

# take the blocks' clock pins off the port, to be fed apart after the tree
foreach iterm $block_pins {
  $iterm disconnect
}

# place the trunk buffers up the channel, a step apart, the last one at the band centre
set step [expr {round($trunk_step * $dbu)}]
set first_y [expr {$port_y + round(2.0 * $dbu)}]
set places {}
for {set y $first_y} {$y < $hub_y - $step / 2} {incr y $step} {
  lappend places $y
}
lappend places $hub_y
set input_net $port_net
set loads [$port_net getITerms]
set trunk_cells {}
foreach y $places index [lsearch -all $places *] {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $buffer setLocation [expr {$channel_x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clock_trunk_net_$index]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set input_net $output_net
  lappend trunk_cells $buffer
}
set hub [lindex $trunk_cells end]
set hub_net $input_net
puts "trunk: [llength $trunk_cells] buffers, the hub [$hub getName] at the band centre"

# hang the port's other loads on the hub, from where the tree is built
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $hub_net
}

# legalize the trunk, then keep it as it stands
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
}
set_dont_touch [concat [get_nets [$port_net getName]] \
  [get_nets [lmap buffer [lrange $trunk_cells 0 end-1] {[[$buffer findITerm Y] getNet] getName}]]]
set_dont_touch [get_cells [lmap buffer $trunk_cells {$buffer getName}]]
