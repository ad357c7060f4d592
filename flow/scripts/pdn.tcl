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
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

# hardened blocks join on their supply pins
foreach block_grid $grid_blocks {
  lassign $block_grid cell pair cut_pitch
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE
  add_pdn_connect -grid $cell -layers $pair -cut_pitch $cut_pitch
}

pdngen
