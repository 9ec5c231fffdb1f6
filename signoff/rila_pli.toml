# Top-level sign-off
include = "signoff/rila_pli.limits.toml"
design = "design.json"

[files]
synth = "build/rila_pli/rila_pli.synth.v"

# Macros: the SRAMs with models of our own, and the hardened lane
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pli_lane"
lef = "build/pli_lane/views/pli_lane.lef"
lib = { slow = "build/pli_lane/views/pli_lane_slow.lib", typical = "build/pli_lane/views/pli_lane_typical.lib", fast = "build/pli_lane/views/pli_lane_fast.lib" }

# Modes, one constraint file read with the mode's name
[[mode]]
name = "func"
sdc = ["constraints/rila_pli.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rila_pli.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rila_pli.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rila_pli.sdc"]

# Scan pins are static in the functional modes; a short budget keeps the far lanes' scan wires timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0888]
output_ns = [0.0, 0.0888]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Drivers and loads of the other ports
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan modes: 3.0 ns of the tester's 10 ns outside
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Lockup latch where top chain 0 passes from the ring_clk flops to the clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "a lockup latch on ring_clk holds the last ring flop's value across the shared shift edge into the first clk flop"
