# Idle power of lane 1.2: the core out of reset and clocked with no query
# Run with --only power. The bench is 1.4's copy, which adds the idle test to 1.3's bench, and the
# power is taken over the quiet window that the test prints.
include = "signoff/pli_lane.limits.toml"
design = "designs/pli_lane_r12_idle.json"

# Lane 1.2 after its spare stage, and 1.0's synthesis of the unchanged RTL
[files]
synth = "build/pli_lane/pli_lane.synth.v"
def = "build/pli_lane_r12/pli_lane.routed.def"
gds = "build/pli_lane_r12/pli_lane.gds"

# Macros, with simulation models of our own
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Modes, one constraint file read with the mode's name
# 1.2's constraints leave scan_en free in capture, so that its tree to every SE pin is timed
[[mode]]
name = "func"
sdc = ["constraints/pli_lane_r12.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pli_lane_r12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pli_lane_r12.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pli_lane_r12.sdc"]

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
reason = "the lane has no clock gate and its reset is a plain register stage, so nothing in it is held open or bypassed in test_mode and it never reads the pin; its scan flops take scan_en and scan_in alone"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
