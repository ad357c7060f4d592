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

# Bumps on a 50 um checkerboard, fed where the rail's M8 and M9 straps cross under
# each 25 um pad. The list is written by scripts/current_model.py for the current die.
[power]
sources.VDD = [["M9", 16.68, 36.68], ["M9", 16.68, 26.68], ["M9", 16.68, 16.68], ["M9", 6.68, 36.68], ["M9", 6.68, 26.68], ["M9", 6.68, 16.68], ["M9", 116.68, 36.68], ["M9", 116.68, 26.68], ["M9", 116.68, 16.68], ["M9", 106.68, 36.68], ["M9", 106.68, 26.68], ["M9", 106.68, 16.68], ["M9", 216.68, 36.68], ["M9", 216.68, 26.68], ["M9", 216.68, 16.68], ["M9", 206.68, 36.68], ["M9", 206.68, 26.68], ["M9", 206.68, 16.68], ["M9", 316.68, 36.68], ["M9", 316.68, 26.68], ["M9", 316.68, 16.68], ["M9", 306.68, 36.68], ["M9", 306.68, 26.68], ["M9", 306.68, 16.68], ["M9", 416.68, 36.68], ["M9", 416.68, 26.68], ["M9", 416.68, 16.68], ["M9", 406.68, 36.68], ["M9", 406.68, 26.68], ["M9", 406.68, 16.68], ["M9", 66.68, 86.68], ["M9", 66.68, 76.68], ["M9", 66.68, 66.68], ["M9", 56.68, 86.68], ["M9", 56.68, 76.68], ["M9", 56.68, 66.68], ["M9", 166.68, 86.68], ["M9", 166.68, 76.68], ["M9", 166.68, 66.68], ["M9", 156.68, 86.68], ["M9", 156.68, 76.68], ["M9", 156.68, 66.68], ["M9", 266.68, 86.68], ["M9", 266.68, 76.68], ["M9", 266.68, 66.68], ["M9", 256.68, 86.68], ["M9", 256.68, 76.68], ["M9", 256.68, 66.68], ["M9", 366.68, 86.68], ["M9", 366.68, 76.68], ["M9", 366.68, 66.68], ["M9", 356.68, 86.68], ["M9", 356.68, 76.68], ["M9", 356.68, 66.68], ["M9", 16.68, 136.68], ["M9", 16.68, 126.68], ["M9", 16.68, 116.68], ["M9", 6.68, 136.68], ["M9", 6.68, 126.68], ["M9", 6.68, 116.68], ["M9", 116.68, 136.68], ["M9", 116.68, 126.68], ["M9", 116.68, 116.68], ["M9", 106.68, 136.68], ["M9", 106.68, 126.68], ["M9", 106.68, 116.68], ["M9", 216.68, 136.68], ["M9", 216.68, 126.68], ["M9", 216.68, 116.68], ["M9", 206.68, 136.68], ["M9", 206.68, 126.68], ["M9", 206.68, 116.68], ["M9", 316.68, 136.68], ["M9", 316.68, 126.68], ["M9", 316.68, 116.68], ["M9", 306.68, 136.68], ["M9", 306.68, 126.68], ["M9", 306.68, 116.68], ["M9", 416.68, 136.68], ["M9", 416.68, 126.68], ["M9", 416.68, 116.68], ["M9", 406.68, 136.68], ["M9", 406.68, 126.68], ["M9", 406.68, 116.68], ["M9", 66.68, 186.68], ["M9", 66.68, 176.68], ["M9", 66.68, 166.68], ["M9", 56.68, 186.68], ["M9", 56.68, 176.68], ["M9", 56.68, 166.68], ["M9", 166.68, 186.68], ["M9", 166.68, 176.68], ["M9", 166.68, 166.68], ["M9", 156.68, 186.68], ["M9", 156.68, 176.68], ["M9", 156.68, 166.68], ["M9", 266.68, 186.68], ["M9", 266.68, 176.68], ["M9", 266.68, 166.68], ["M9", 256.68, 186.68], ["M9", 256.68, 176.68], ["M9", 256.68, 166.68], ["M9", 366.68, 186.68], ["M9", 366.68, 176.68], ["M9", 366.68, 166.68], ["M9", 356.68, 186.68], ["M9", 356.68, 176.68], ["M9", 356.68, 166.68], ["M9", 16.68, 236.68], ["M9", 16.68, 226.68], ["M9", 16.68, 216.68], ["M9", 6.68, 236.68], ["M9", 6.68, 226.68], ["M9", 6.68, 216.68], ["M9", 116.68, 236.68], ["M9", 116.68, 226.68], ["M9", 116.68, 216.68], ["M9", 106.68, 236.68], ["M9", 106.68, 226.68], ["M9", 106.68, 216.68], ["M9", 216.68, 236.68], ["M9", 216.68, 226.68], ["M9", 216.68, 216.68], ["M9", 206.68, 236.68], ["M9", 206.68, 226.68], ["M9", 206.68, 216.68], ["M9", 316.68, 236.68], ["M9", 316.68, 226.68], ["M9", 316.68, 216.68], ["M9", 306.68, 236.68], ["M9", 306.68, 226.68], ["M9", 306.68, 216.68], ["M9", 416.68, 236.68], ["M9", 416.68, 226.68], ["M9", 416.68, 216.68], ["M9", 406.68, 236.68], ["M9", 406.68, 226.68], ["M9", 406.68, 216.68], ["M9", 66.68, 286.68], ["M9", 66.68, 276.68], ["M9", 66.68, 266.68], ["M9", 56.68, 286.68], ["M9", 56.68, 276.68], ["M9", 56.68, 266.68], ["M9", 166.68, 286.68], ["M9", 166.68, 276.68], ["M9", 166.68, 266.68], ["M9", 156.68, 286.68], ["M9", 156.68, 276.68], ["M9", 156.68, 266.68], ["M9", 266.68, 286.68], ["M9", 266.68, 276.68], ["M9", 266.68, 266.68], ["M9", 256.68, 286.68], ["M9", 256.68, 276.68], ["M9", 256.68, 266.68], ["M9", 366.68, 286.68], ["M9", 366.68, 276.68], ["M9", 366.68, 266.68], ["M9", 356.68, 286.68], ["M9", 356.68, 276.68], ["M9", 356.68, 266.68], ["M9", 16.68, 336.68], ["M9", 16.68, 326.68], ["M9", 16.68, 316.68], ["M9", 6.68, 336.68], ["M9", 6.68, 326.68], ["M9", 6.68, 316.68], ["M9", 116.68, 336.68], ["M9", 116.68, 326.68], ["M9", 116.68, 316.68], ["M9", 106.68, 336.68], ["M9", 106.68, 326.68], ["M9", 106.68, 316.68], ["M9", 216.68, 336.68], ["M9", 216.68, 326.68], ["M9", 216.68, 316.68], ["M9", 206.68, 336.68], ["M9", 206.68, 326.68], ["M9", 206.68, 316.68], ["M9", 316.68, 336.68], ["M9", 316.68, 326.68], ["M9", 316.68, 316.68], ["M9", 306.68, 336.68], ["M9", 306.68, 326.68], ["M9", 306.68, 316.68], ["M9", 416.68, 336.68], ["M9", 416.68, 326.68], ["M9", 416.68, 316.68], ["M9", 406.68, 336.68], ["M9", 406.68, 326.68], ["M9", 406.68, 316.68]]
sources.VSS = [["M9", 74.08, 34.08], ["M9", 74.08, 24.08], ["M9", 64.08, 34.08], ["M9", 64.08, 24.08], ["M9", 54.08, 34.08], ["M9", 54.08, 24.08], ["M9", 174.08, 34.08], ["M9", 174.08, 24.08], ["M9", 164.08, 34.08], ["M9", 164.08, 24.08], ["M9", 154.08, 34.08], ["M9", 154.08, 24.08], ["M9", 274.08, 34.08], ["M9", 274.08, 24.08], ["M9", 264.08, 34.08], ["M9", 264.08, 24.08], ["M9", 254.08, 34.08], ["M9", 254.08, 24.08], ["M9", 374.08, 34.08], ["M9", 374.08, 24.08], ["M9", 364.08, 34.08], ["M9", 364.08, 24.08], ["M9", 354.08, 34.08], ["M9", 354.08, 24.08], ["M9", 24.08, 84.08], ["M9", 24.08, 74.08], ["M9", 14.08, 84.08], ["M9", 14.08, 74.08], ["M9", 4.08, 84.08], ["M9", 4.08, 74.08], ["M9", 124.08, 84.08], ["M9", 124.08, 74.08], ["M9", 114.08, 84.08], ["M9", 114.08, 74.08], ["M9", 104.08, 84.08], ["M9", 104.08, 74.08], ["M9", 224.08, 84.08], ["M9", 224.08, 74.08], ["M9", 214.08, 84.08], ["M9", 214.08, 74.08], ["M9", 204.08, 84.08], ["M9", 204.08, 74.08], ["M9", 324.08, 84.08], ["M9", 324.08, 74.08], ["M9", 314.08, 84.08], ["M9", 314.08, 74.08], ["M9", 304.08, 84.08], ["M9", 304.08, 74.08], ["M9", 424.08, 84.08], ["M9", 424.08, 74.08], ["M9", 414.08, 84.08], ["M9", 414.08, 74.08], ["M9", 404.08, 84.08], ["M9", 404.08, 74.08], ["M9", 74.08, 134.08], ["M9", 74.08, 124.08], ["M9", 64.08, 134.08], ["M9", 64.08, 124.08], ["M9", 54.08, 134.08], ["M9", 54.08, 124.08], ["M9", 174.08, 134.08], ["M9", 174.08, 124.08], ["M9", 164.08, 134.08], ["M9", 164.08, 124.08], ["M9", 154.08, 134.08], ["M9", 154.08, 124.08], ["M9", 274.08, 134.08], ["M9", 274.08, 124.08], ["M9", 264.08, 134.08], ["M9", 264.08, 124.08], ["M9", 254.08, 134.08], ["M9", 254.08, 124.08], ["M9", 374.08, 134.08], ["M9", 374.08, 124.08], ["M9", 364.08, 134.08], ["M9", 364.08, 124.08], ["M9", 354.08, 134.08], ["M9", 354.08, 124.08], ["M9", 24.08, 184.08], ["M9", 24.08, 174.08], ["M9", 14.08, 184.08], ["M9", 14.08, 174.08], ["M9", 4.08, 184.08], ["M9", 4.08, 174.08], ["M9", 124.08, 184.08], ["M9", 124.08, 174.08], ["M9", 114.08, 184.08], ["M9", 114.08, 174.08], ["M9", 104.08, 184.08], ["M9", 104.08, 174.08], ["M9", 224.08, 184.08], ["M9", 224.08, 174.08], ["M9", 214.08, 184.08], ["M9", 214.08, 174.08], ["M9", 204.08, 184.08], ["M9", 204.08, 174.08], ["M9", 324.08, 184.08], ["M9", 324.08, 174.08], ["M9", 314.08, 184.08], ["M9", 314.08, 174.08], ["M9", 304.08, 184.08], ["M9", 304.08, 174.08], ["M9", 424.08, 184.08], ["M9", 424.08, 174.08], ["M9", 414.08, 184.08], ["M9", 414.08, 174.08], ["M9", 404.08, 184.08], ["M9", 404.08, 174.08], ["M9", 74.08, 234.08], ["M9", 74.08, 224.08], ["M9", 64.08, 234.08], ["M9", 64.08, 224.08], ["M9", 54.08, 234.08], ["M9", 54.08, 224.08], ["M9", 174.08, 234.08], ["M9", 174.08, 224.08], ["M9", 164.08, 234.08], ["M9", 164.08, 224.08], ["M9", 154.08, 234.08], ["M9", 154.08, 224.08], ["M9", 274.08, 234.08], ["M9", 274.08, 224.08], ["M9", 264.08, 234.08], ["M9", 264.08, 224.08], ["M9", 254.08, 234.08], ["M9", 254.08, 224.08], ["M9", 374.08, 234.08], ["M9", 374.08, 224.08], ["M9", 364.08, 234.08], ["M9", 364.08, 224.08], ["M9", 354.08, 234.08], ["M9", 354.08, 224.08], ["M9", 24.08, 284.08], ["M9", 24.08, 274.08], ["M9", 14.08, 284.08], ["M9", 14.08, 274.08], ["M9", 4.08, 284.08], ["M9", 4.08, 274.08], ["M9", 124.08, 284.08], ["M9", 124.08, 274.08], ["M9", 114.08, 284.08], ["M9", 114.08, 274.08], ["M9", 104.08, 284.08], ["M9", 104.08, 274.08], ["M9", 224.08, 284.08], ["M9", 224.08, 274.08], ["M9", 214.08, 284.08], ["M9", 214.08, 274.08], ["M9", 204.08, 284.08], ["M9", 204.08, 274.08], ["M9", 324.08, 284.08], ["M9", 324.08, 274.08], ["M9", 314.08, 284.08], ["M9", 314.08, 274.08], ["M9", 304.08, 284.08], ["M9", 304.08, 274.08], ["M9", 424.08, 284.08], ["M9", 424.08, 274.08], ["M9", 414.08, 284.08], ["M9", 414.08, 274.08], ["M9", 404.08, 284.08], ["M9", 404.08, 274.08], ["M9", 74.08, 334.08], ["M9", 74.08, 324.08], ["M9", 64.08, 334.08], ["M9", 64.08, 324.08], ["M9", 54.08, 334.08], ["M9", 54.08, 324.08], ["M9", 174.08, 334.08], ["M9", 174.08, 324.08], ["M9", 164.08, 334.08], ["M9", 164.08, 324.08], ["M9", 154.08, 334.08], ["M9", 154.08, 324.08], ["M9", 274.08, 334.08], ["M9", 274.08, 324.08], ["M9", 264.08, 334.08], ["M9", 264.08, 324.08], ["M9", 254.08, 334.08], ["M9", 254.08, 324.08], ["M9", 374.08, 334.08], ["M9", 374.08, 324.08], ["M9", 364.08, 334.08], ["M9", 364.08, 324.08], ["M9", 354.08, 334.08], ["M9", 354.08, 324.08]]
