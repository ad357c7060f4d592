# Scan replacement and stitching

# Trace a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_master_for {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_domains {} {
  set domains {}
  foreach chain_group $::scan_chains {
    lappend domains [lindex $chain_group 0]
  }
  return $domains
}

proc skipped_by_name {name} {
  foreach pattern $::scan_skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every flop of a scan domain by its scan twin. SDFH has the same QN function,
# so the functional netlist is unchanged. The cell is rebuilt because the masters' pins differ.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set domains [scan_domains]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
  }
  set replaced 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match ICG* $master] || [string match SDF* $master]} {
      continue
    }
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    set domain [expr {$clock_pin eq "NULL" ? "" : [clock_port_of $clock_pin]}]
    set scan_master [scan_master_for $master]
    if {[lsearch -exact $domains $domain] < 0 || [skipped_by_name $name] || [string match spare_g* $name]} {
      lappend kept "$name $master $domain"
      continue
    }
    if {$scan_master eq ""} {
      error "scan: $name ($master, $domain) has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}_unscanned"
    set new [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr replaced
  }
  puts "scan: replaced $replaced flops, kept [llength $kept] off the chains"

  # open every clock gate in shift
  # Synthesis ties the test enable of the gates it infers low, so their flops would not shift.
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr opened
    }
  }
  puts "scan: connected the test enable of $opened clock gates to scan_en"
  foreach entry $kept {
    puts "scan:   kept $entry"
  }
}

# Order a chain's flops as a U: north on the west half, south on the east half,
# in 2 um bands walked alternately, so that it starts and ends at the south edge.
proc scan_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set band [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set ordered {}
  foreach side [list $west $east] direction {increasing decreasing} {
    set keyed {}
    foreach flop $side {
      set row [expr {[lindex $flop 2] / $band}]
      set x [lindex $flop 1]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list [lindex $flop 0] $row $x]
    }
    set keyed [lsort -integer -index 2 $keyed]
    foreach flop [lsort -$direction -integer -index 1 $keyed] {
      lappend ordered [lindex $flop 0]
    }
  }
  return $ordered
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Drive a scan output from the end of its chain, through the port's buffer if it has one.
proc connect_scan_out {port_name last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set end_net [[$last findITerm QN] getNet]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $end_net
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $port_name]"]
  [$buffer findITerm A] connect $end_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Remove tie cells that nothing reads any more
# Spare and revision ties are dont_touch and stay, their outputs open.
proc remove_dead_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "scan: removed $removed unused tie cells"
}

# Stitch the scan flops into chains by their placed location
proc scan_stitch {} {
  set block [ord::get_db_block]
  set by_domain [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      continue
    }
    set domain [clock_port_of [$inst findITerm CLK]]
    set location [$inst getLocation]
    dict lappend by_domain $domain [list $inst [lindex $location 0] [lindex $location 1]]
  }
  foreach domain [dict keys $by_domain] {
    if {[lsearch -exact [scan_domains] $domain] < 0} {
      error "scan: [llength [dict get $by_domain $domain]] scan flops on clock '$domain', which has no chains"
    }
  }

  foreach chain_group $::scan_chains {
    lassign $chain_group domain first count
    if {![dict exists $by_domain $domain]} {
      error "scan: no scan flops on $domain"
    }
    set flops [lsort -integer -index 1 [dict get $by_domain $domain]]
    set total [llength $flops]
    # Stitch a netlist that is over the limit all the same, so that its placement can be
    # judged. The floorplan check fails it.
    if {$total > $count * $::scan_max_length} {
      puts "scan: WARNING $total flops on $domain do not fit $count chains of $::scan_max_length"
    }

    # cut into strips of equal count, west to east, and match them to the ports in x order
    set ports {}
    for {set k 0} {$k < $count} {incr k} {
      set bit [expr {$first + $k}]
      lappend ports [list $bit [port_x "scan_in\[$bit\]"]]
    }
    set ports [lsort -integer -index 1 $ports]
    for {set k 0} {$k < $count} {incr k} {
      set begin [expr {$k * $total / $count}]
      set end [expr {($k + 1) * $total / $count - 1}]
      set chain [scan_order [lrange $flops $begin $end]]
      set bit [lindex $ports $k 0]
      set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
      }
      connect_scan_out "scan_out\[$bit\]" [lindex $chain end]
      puts "scan: chain $bit on $domain, [llength $chain] flops"
    }
  }
  remove_dead_ties
}
