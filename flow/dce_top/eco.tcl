# Top repair settings

# setup margin for the wires still to come (ps)
set setup_margin 10

# Flat timing takes the port budgets from a reference register among the slices' flops too,
# and read a scan input 1.0 ps short of hold after a repair to 5 ps, so the top repairs to 20 (ps).
set hold_margin 20

# The SRAM inputs need about 50 ps of hold at every corner, five buffers or so an input.
set hold_buffer_percent 30

# Sign-off asks for a buffer or pad at each port that switches.
set port_buffer BUFx4f_ASAP7_75t_R
