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

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave inserts no wait states and always answers OKAY, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_awaddr[9]", "m_axi_awaddr[10]", "m_axi_awaddr[11]", "m_axi_awsize", "m_axi_awburst"]
reason = "every burst starts at a 4 KB aligned destination with 32-byte beats and INCR bursts, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["sts_data[20]", "sts_data[21]", "sts_data[22]", "sts_data[23]", "sts_data[24]", "sts_data[25]", "sts_data[26]", "sts_data[27]", "sts_data[28]", "sts_data[29]", "sts_data[30]", "sts_data[31]", "sts_data[45]", "sts_data[46]", "sts_data[47]", "sts_data[48]", "sts_data[49]", "sts_data[50]", "sts_data[51]", "sts_data[52]", "sts_data[53]", "sts_data[54]", "sts_data[55]", "sts_data[56]", "sts_data[57]", "sts_data[58]", "sts_data[59]", "sts_data[60]", "sts_data[61]", "sts_data[62]", "sts_data[63]"]
reason = "the status record's bits outside the tag, the status code and the byte count are 0, as the interface specifies"

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY do not, so only the upper bit of HTRANS decides"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit in these positions, and writes there are ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "OKAY and EXOKAY count as success and SLVERR and DECERR as a write error, so only the upper bit of BRESP decides"

# Clock domain crossings
# Four-phase request and acknowledge pairs between the fabric, core and TCK domains,
# and the core hold flag into the fabric domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_ack", "u_regs.cmd_req", "u_regs.ctrl_ack", "u_regs.ctrl_req", "u_reset.core_hold", "u_tap.start_ack", "u_tap.start_req"]
reason = "single-bit request and acknowledge levels of four-phase handshakes, and the level of the core's reset hold, each into a two-flop synchronizer"

# Status levels from the core into the fabric and TCK domains
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_idle_q", "u_mbist.busy", "u_mbist.done", "u_mbist.fail"]
reason = "single-bit status levels, each from one core flop into a two-flop synchronizer. BIST busy, done and fail leave the core on one edge and each path is bounded to one core period, less than a fabric_clk or jtag_tck period, so each destination reads them as one word, taken only when three successive synchronized samples agree, which a word caught between two values cannot do while a BIST run of at least 2,560 core cycles changes it at most twice in two destination periods"

# Held words behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_held", "u_regs.clear_held", "u_regs.ctrl_held"]
reason = "command and control words of the fabric domain, without reset and loaded only as their request rises, so held from the request until the acknowledge; a fabric reset leaves them and ends an open request only while the core is in reset, and the core takes them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_write.snap_errors", "u_write.snap_chunks", "u_write.snap_bytes"]
reason = "counter snapshots without reset, loaded only by a SNAPSHOT in the cycle that raises the command's acknowledge; the fabric domain copies them only at the edge where its request and the synchronized acknowledge are both high, two to three fabric cycles after the acknowledge rises. A core reset leaves them, and it keeps an acknowledge that is high until the request falls and raises none, so the core loads them once per request and never while the fabric domain may copy them; a request that a reset cuts before its acknowledge rises is taken after the reset"

[[crossing]]
scheme = "qualified"
from = ["u_tap.fault_held"]
reason = "the fault injection flag of the TCK domain, without reset and loaded only as the BIST start request rises, so held from the request until its acknowledge; TRST may withdraw the request but leaves the flag, and the core takes it only with the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_warm_sync.stage1"]
modes = ["func"]
reason = "the warm reset pin enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_por_n"]
to = ["u_reset.u_por_sync.stage1"]
modes = ["func"]
reason = "the cold reset pin enters a two-flop synchronizer; its test-mode bypasses are kept apart as their own cells, closed with test_mode at 0"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
modes = ["func"]
reason = "TRST resets the TAP's flops asynchronously. The integration notes require its release with TMS high, which holds the controller in Test-Logic-Reset, so a release near a TCK edge leaves every flop at its reset value"

