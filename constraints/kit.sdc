# ASAP7 derates, drive and load

# derate every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive every input, clocks included
# Set TIMING_VIEWS in the environment to leave the driver out, because a
# timing view written with it counts the buffer into every arc of the block.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# load every output
set_load 4 [all_outputs]
