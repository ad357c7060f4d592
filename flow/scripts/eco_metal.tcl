# Metal-only ECO stage

set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS)
set start $::env(ECO_START)
set reports $results/reports
file mkdir $reports
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/scripts/corners.tcl
source $flow_dir/scripts/stage.tcl
set started [clock seconds]

# Return the worst setup and hold slack of each corner, in ps.
proc corner_slacks {} {
  set slacks {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      set slack none
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set value [expr {[$path slack] * 1e12}]
        if {$slack eq "none" || $value < $slack} {
          set slack [format %.1f $value]
        }
      }
      lappend slacks "$scene $delay $slack"
    }
  }
  return $slacks
}

# load the start layout, its constraints and parasitics
read_db $start/final.odb
source $flow_dir/$::env(DESIGN)/clock.tcl
source $flow_dir/$::env(DESIGN)/eco.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_spef $start/final.spef
set slack_before [corner_slacks]
puts "eco: slack before (ps): [join $slack_before {, }]"

# count the router's markers of the start layout, which the ECO may not add to
lassign [check_routes $reports/start_drc_check.rpt] start_drc_count start_drc_nets
puts "eco: $start_drc_count router violations in the start layout"

# note every instance's master, place and orientation
set block [ord::get_db_block]
set layout_before {}
foreach inst [$block getInsts] {
  lappend layout_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "eco: [llength $layout_before] instances in the start layout"

# edits that the plan writes
set touched_nets {}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
proc eco_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

# Spare cells and port nets are dont_touch, which the database enforces on every connection,
# so the mark is lifted for the edit alone and put back after it.
proc eco_unlocked {objects script} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $script
  foreach object $marked {
    $object setDoNotTouch 1
  }
}
proc eco_disconnect {instance pin} {
  set iterm [eco_iterm $instance $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::touched_nets [$net getName]
  }
  eco_unlocked [list [$iterm getInst] $net] {$iterm disconnect}
}
proc eco_connect {instance pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [eco_iterm $instance $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $instance/$pin is still on [[$iterm getNet] getName]"
  }
  eco_unlocked [list [$iterm getInst] $net] {$iterm connect $net}
  lappend ::touched_nets $net_name
}
proc eco_port {port net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$block findNet $net_name]
  if {$bterm eq "NULL" || $net eq "NULL"} {
    error "eco: no port $port or net $net_name"
  }
  set old_net [$bterm getNet]
  lappend ::touched_nets [$old_net getName] $net_name
  eco_unlocked [list $old_net $net] {
    $bterm disconnect
    $bterm connect $net
  }
}

# apply the edits inside an incremental global route
global_route -start_incremental
source $results/patch/edits.tcl
set channel [open $results/patch/touched.txt]
foreach name [split [string trim [read $channel]] \n] {
  lappend touched_nets $name
}
close $channel
set touched_nets [lsort -unique $touched_nets]

# take off the wires of every net whose pins changed
set destroyed 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: took the wires off $destroyed of [llength $touched_nets] touched nets"
global_route -end_incremental

# route the touched nets in detail
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
lassign [check_routes $reports/eco_drc_check.rpt] drc_count drc_nets
puts "eco: $drc_count router violations after the detailed route"

# route marked signal nets again
for {set pass 1} {$pass <= $reroute_passes && [llength $drc_nets] > 0} {incr pass} {
  foreach name $drc_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 0
  lassign [check_routes $reports/eco_drc_check.rpt] drc_count drc_nets
  puts "eco: pass $pass, $drc_count router violations"
}
if {$drc_count > $start_drc_count || [llength $drc_nets] > [llength $start_drc_nets]} {
  error "eco: $drc_count router violations left, $start_drc_count at the start, on nets [lrange $drc_nets 0 9]"
}

# check antennas
set antenna_faults [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antenna_faults > 0} {
  error "eco: $antenna_faults antenna violations after the detailed route"
}

# check that no instance was added, removed, resized or moved, fill included
set layout_after {}
foreach inst [$block getInsts] {
  lappend layout_after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set before_sorted [lsort $layout_before]
set after_sorted [lsort $layout_after]
if {$before_sorted ne $after_sorted} {
  set changed 0
  foreach before $before_sorted after $after_sorted {
    if {$before ne $after} {
      puts "eco: instance changed: $before -> $after"
      if {[incr changed] >= 5} {
        break
      }
    }
  }
  error "eco: instances were added, removed, resized or moved"
}
puts "eco: all [llength $layout_after] instances kept their masters and places"

# save the layout, the netlist without fill and taps, and the constraints
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $results/final.v

# extract and time the result
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
write_sdc $results/final.sdc
set slack_after [corner_slacks]
report_corners $reports/eco.rpt
puts "eco: slack before (ps): [join $slack_before {, }]"
puts "eco: slack after (ps):  [join $slack_after {, }]"
set channel [open $reports/eco_slack.txt w]
foreach before $slack_before after $slack_after {
  puts $channel "[lrange $before 0 1] [lindex $before 2] [lindex $after 2]"
}
close $channel
puts "eco: [llength $touched_nets] nets routed again, [expr {[clock seconds] - $started}] s in the layout session"
