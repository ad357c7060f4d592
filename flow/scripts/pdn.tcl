# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $grid_rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# single pairs at given offsets
foreach strap $grid_edge_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -offset $offset -pitch $pitch -number_of_straps 1
}

# connect each layer to the next one up
set grid_layers [concat $grid_rail_layers [lmap strap $grid_straps {lindex $strap 0}]]
for {set k 1} {$k < [llength $grid_layers]} {incr k} {
  set pair [lrange $grid_layers [expr {$k - 1}] $k]
  if {[dict exists $grid_cut_pitch $pair]} {
    add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $grid_cut_pitch $pair]
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# SRAM supply pins run on M4 across the macro
# Dense M5 straps over each SRAM carry its current to the M6 straps above and below.
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
foreach strap $grid_macro_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# hardened blocks join on their supply pins
foreach block_grid $grid_blocks {
  lassign $block_grid cell pair cut_pitch
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE
  add_pdn_connect -grid $cell -layers $pair -cut_pitch $cut_pitch
}

# keep the core straps of these layers off the hardened blocks
# The blocks' free M6 stripes carry the top's buses, so the top's own M6 straps stay in the
# band and the channels. The obstructions last only while the grid is built.
set block_keepouts {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact -index 0 $grid_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  foreach layer $grid_block_keepout_layers {
    lappend block_keepouts [odb::dbObstruction_create [ord::get_db_block] \
      [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach keepout $block_keepouts {
  odb::dbObstruction_destroy $keepout
}

# cut the power pins into pieces
# The drop analysis at the top injects a hardened block's current at the centre of each of
# its pin shapes. Pins cut to the top's M7 pitch spread the slice's current along its straps.
if {$grid_pin_piece > 0} {
  set piece [expr {round($grid_pin_piece * $dbu)}]
  foreach net_name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net_name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      for {set x $x_min} {$x < $x_max} {incr x $piece} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x $y_min [expr {min($x + $piece, $x_max)}] $y_max
        $bpin setPlacementStatus FIRM
      }
    }
    puts "pdn: $net_name pins cut into [llength [$bterm getBPins]] pieces"
  }
}
