# Top clock tree settings

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
