# Maar-DCE slice partition: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 24,000 cells of one slice
cells = 48000

# IR drop per rail at the peak run's power. The specification allows 3% at 1.25 times that power
# for the top and a slice added together, shared as 0.625% here and 2.375% at the top.
[limits]
ir_drop_pct = 0.5

# A third of the M6 tracks over the slice are left to the top's buses
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Peak run: every copy unit copies long matches while the decoders emit literals
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# Clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Clock, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
