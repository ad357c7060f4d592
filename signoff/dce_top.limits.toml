# Maar-DCE engine top level: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the top's planned size. The first estimate of 17,000 cells was
# corrected at RTL freeze to the synthesized 53,000 (four one-symbol-a-cycle decoders
# of about 8,500 cells each and 19,000 cells of band logic).
cells = 106000

# IR drop per rail at the peak run's power. The specification allows 3% at 1.25 times that power
# for the top and a slice added together, shared as 2.375% here and 0.625% in the slice.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Peak run: every copy unit copies long matches while the decoders emit literals
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram7_256x256 = 7.0
macro_mw.fakeregfile_64x64 = 1.5

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Compressed stream in, from the adjacent DMA engine
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Output write port, toward the distant L2 crossbar
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# Completion status
[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Configuration on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Sustained run of 4 KB chunks compressed about 3:1: at least 10 output bytes per cycle
[[goal]]
figure = "bench_output_bytes_per_kcycle"
min = 10000

# Outline at RTL freeze: four slices at 52% utilization and 1.6:1 (27,360 um2 of core
# each), the 10 um channel between the slices of a row, and the 95.85 um band that the
# staging SRAMs set, about 431 x 361 um
[[goal]]
figure = "die_area_um2"
max = 155600
