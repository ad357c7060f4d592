# Slice repair settings

# setup margin for the wires still to come (ps)
set setup_margin 10

# Hold is repaired once, on the global routes, to this margin (ps). Extraction read the
# slice's worst hold 1 ps above the route stage's estimate, and flat timing reads it as
# the slice does alone.
set hold_margin 5

# The SRAM inputs need about 50 ps of hold at every corner, five buffers or so an input.
set hold_buffer_percent 30

# Sign-off asks for a buffer or pad at each port that switches.
set port_buffer BUFx4f_ASAP7_75t_R

# No second repair of slew and load on the global routes: the slice meets both at sign-off
# as it is.
set route_slew_margin {}
set route_buffered_pins {}

# Metal-only ECO: spare kinds by the name in spare_gNN_<kind><k>, and the kinds that may
# stand in for one another
set eco_spare_kinds {
  inv1 INVx1_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set eco_substitutes {inv1 inv2 inv2 inv1 buf2 buf4 buf4 buf2}

# Spares are taken within this distance of the logic that the patch replaces (um). At a
# 25 um pitch the nearest four groups lie within about 35 um.
set eco_radius 40

# a patch of more gates of the new netlist than this is no metal fix
set eco_max_gates 60

# inputs held in the comparison, and outputs that the layout adds
set eco_hold {scan_en 0 test_mode 0}
set eco_ignore {out:scan_out*}

# detailed route iterations of the touched nets
set eco_route_iterations 64
