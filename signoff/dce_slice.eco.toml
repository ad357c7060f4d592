# Slice partition after a metal-only ECO
include = "signoff/dce_slice.limits.toml"
name = "dce_slice-eco"
design = "designs/dce_slice.json"

# ECO folder
[vars]
eco = "build/eco"

[files]
synth = "$eco/dce_slice/synth/synth.v"
def = "$eco/dce_slice/final.def"
gds = "$eco/dce_slice/final.gds"

[frozen]
start = "$eco/dce_slice/start/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only fix: every cell, fill included, keeps its master and place, and the pins and outline stay, so only the wiring above the base layers may differ"

# The modes, macros, budgets and entries below repeat the level's own configuration and
# must follow it.
[[mode]]
name = "func"
sdc = ["constraints/dce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The top's memories, simulated in the bench around the slice
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Budgets of the slice's ports: it owns a quarter of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.882]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan's slice port list holds test_mode, but the slice has only synchronous resets, which the top's reset controller already takes to the scan reset in test mode, so nothing inside the slice reads it"

# Slice port testbench beside the top bench
[[extra_bench]]
top = "slice_tb"
files = ["tests/slice/slice_tb.sv"]
plusargs = ["+case=tests/cases/slice_lanes.case",
            "+case=tests/cases/slice_lanes.case +start_gap=4 +passes=4 +seed=3",
            "+case=tests/cases/slice_mixed.case +cut=10 +seed=1",
            "+case=tests/cases/slice_mixed.case +seed=2"]
