# Slice clock tree settings

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# tree cells, the root and trunks BUFx12f, the leaves sized by their load
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_cluster_size 24

# no trunk of its own, and no hardened block inside
set clock_trunk 0
set block_masters {}

# limits (ps)
# Without a bound the tree builder spends skew on timing.
set cts_max_skew 30
set cts_max_slew 60

