# Slice repair settings

# setup margin for the wires still to come (ps)
set setup_margin 10

# Hold inside the slice reads a few ps worse in flat timing than alone, so the slice
# repairs hold to this margin (ps).
set hold_margin 10

# The SRAM inputs need about 50 ps of hold at every corner, five buffers or so an input.
set hold_buffer_percent 30

# Sign-off asks for a buffer or pad at each port that switches.
set port_buffer BUFx4f_ASAP7_75t_R
