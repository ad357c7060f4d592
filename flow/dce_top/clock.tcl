# Top clock tree settings

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# tree cells, the root and trunks BUFx12f, the leaves sized by their load
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_cluster_size 24

# limits (ps)
# Without a bound the tree builder spends skew on timing.
set cts_max_skew 30
set cts_max_slew 60

# Trunk of core_clk from its pin up the channel between the southern slices to the band
# centre, where it feeds the slices and the band's tree. Steps in um.
set clock_trunk 1
set trunk_clock core_clk
set block_masters {dce_slice}
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 50.0

# balance of the slices' registers against the band's (ps)
set trunk_delay_buffer BUFx4f_ASAP7_75t_L
set trunk_balance_tolerance 8
set trunk_balance_rounds 20
