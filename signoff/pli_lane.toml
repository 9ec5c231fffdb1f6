# Lane partition sign-off
include = "signoff/pli_lane.limits.toml"
design = "designs/pli_lane.json"

[files]
synth = "build/pli_lane/pli_lane.synth.v"
def = "build/pli_lane/pli_lane.placed.def"

# Macros, with simulation models of our own
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Modes, one constraint file read with the mode's name
[[mode]]
name = "func"
sdc = ["constraints/pli_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pli_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pli_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pli_lane.sdc"]

# Lane port budgets: 65% of the period outside the lane
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5777]
output_ns = [0.0, 0.5777]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan modes: 6.5 ns of the tester's 10 ns outside the lane
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
