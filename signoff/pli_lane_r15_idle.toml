# Idle power of lane 1.5: the core out of reset and clocked with no query
# Run with --only power. The design file runs the idle test alone, and the power is taken over the
# quiet window that the test prints.
include = "signoff/pli_lane.limits.toml"
design = "designs/pli_lane_r15_idle.json"

# The final layout, which -D final=... points at an earlier stage's DEF for checks before routing
[vars]
final = "build/pli_lane_r15/final/pli_lane.routed.def"

[files]
synth = "build/pli_lane_r15/pli_lane.synth.v"
def = "$final"
gds = "build/pli_lane_r15/final/pli_lane.gds"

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
sdc = ["constraints/pli_lane_r15.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pli_lane_r15.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pli_lane_r15.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pli_lane_r15.sdc"]

# Lane port budgets: 65% of the period outside the lane
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5777]
output_ns = [0.0, 0.5777]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan modes: 3.0 ns of the tester's 10 ns outside the lane, as at the engine's own ports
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

# test_mode is on the lane's ports so that the top wires every lane alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take scan_en as their test enable, so that capture exercises their functional enables, and the reset is a plain register stage; nothing in the lane is held open or bypassed by test_mode"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
