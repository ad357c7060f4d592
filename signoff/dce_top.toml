# Engine top level: implementation settings
include = "signoff/dce_top.limits.toml"
design = "designs/dce_top.json"

[files]
synth = "build/dce_top/synth/synth.v"
def = "build/dce_top/final.def"
gds = "build/dce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Hardened slice
[[macro]]
name = "dce_slice"
lef = "build/dce_slice/abstract/dce_slice.lef"
gds = "build/dce_slice/final.gds"
lib = { slow = "build/dce_slice/abstract/dce_slice_ss.lib", fast = "build/dce_slice/abstract/dce_slice_ff.lib", typical = "build/dce_slice/abstract/dce_slice_tt.lib" }

# Test access port clock, 50 MHz
[[timing.clock]]
name = "jtag_tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.060]

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# AHB reset, released on the fabric clock
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 1.0]

# Test access port, 40% of the TCK period each way
[[timing.port]]
name = "jtag_*"
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in functional mode take the budgets of their south-edge neighbours
[[timing.port]]
name = "scan_*[64]"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan shift at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The slice's memories, simulated inside its RTL at this level
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
