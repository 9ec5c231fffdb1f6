# Lane partition sign-off of release 1.5: 1.4's gated lane with the counts of the requests that the
# fabric holds, built anew through 1.4's flow with 1.0's pins and the new port-event pins
include = "signoff/pli_lane.limits.toml"
# The lane's RTL is 1.4's with 1.5's counts; the bench is 1.4's with 1.5's stray beat trials
design = "designs/pli_lane_r15.json"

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

# 1.4's boundary with the new pins added: every pin of 1.2's final lane keeps its place
[frozen]
start = "build/pli_lane_r12/pli_lane.routed.def"
keep = ["outline"]
reason = "1.5 is a new lane layout from its RTL that adds 13 port-event pins on the top edge beyond the other pins; the floorplan step holds every pin to 1.0's shape or to its place in flow/pli_lane_r15/pins_added.def"

# 15% below 1.2's 35.29 mW at the workload, as for 1.4
[[goal]]
figure = "power_mw"
max = 30.0

# Supply feeds where the top's M8 straps land on the lane's M5 straps
# The lane is fed there alone, not along the whole strap, so that its drop and the top's add up.
[power]
# Begin of the generated sources
# Written by scripts/lane_sources.py from the top's layout; do not edit by hand.
sources.VDD = [
  ["M5", 2.424, 4.700], ["M5", 2.424, 15.500], ["M5", 2.424, 20.900], ["M5", 2.424, 26.300], ["M5", 2.424, 31.700], ["M5", 2.424, 37.100], ["M5", 2.424, 42.500], ["M5", 2.424, 47.900],
  ["M5", 2.424, 53.300], ["M5", 2.424, 58.700], ["M5", 2.424, 64.100], ["M5", 2.424, 69.500], ["M5", 2.424, 74.900], ["M5", 2.424, 80.300], ["M5", 2.424, 85.700], ["M5", 2.424, 91.100],
  ["M5", 2.424, 96.500], ["M5", 2.424, 101.900], ["M5", 2.424, 107.300], ["M5", 2.424, 112.700], ["M5", 2.424, 118.100], ["M5", 2.424, 123.500], ["M5", 2.424, 128.900], ["M5", 2.424, 134.300],
  ["M5", 2.424, 139.700], ["M5", 2.424, 145.100], ["M5", 2.424, 155.900], ["M5", 7.824, 4.700], ["M5", 7.824, 15.500], ["M5", 7.824, 20.900], ["M5", 7.824, 26.300], ["M5", 7.824, 31.700],
  ["M5", 7.824, 37.100], ["M5", 7.824, 42.500], ["M5", 7.824, 47.900], ["M5", 7.824, 53.300], ["M5", 7.824, 58.700], ["M5", 7.824, 64.100], ["M5", 7.824, 69.500], ["M5", 7.824, 74.900],
  ["M5", 7.824, 80.300], ["M5", 7.824, 85.700], ["M5", 7.824, 91.100], ["M5", 7.824, 96.500], ["M5", 7.824, 101.900], ["M5", 7.824, 107.300], ["M5", 7.824, 112.700], ["M5", 7.824, 118.100],
  ["M5", 7.824, 123.500], ["M5", 7.824, 128.900], ["M5", 7.824, 134.300], ["M5", 7.824, 139.700], ["M5", 7.824, 145.100], ["M5", 7.824, 155.900], ["M5", 13.224, 4.700], ["M5", 13.224, 15.500],
  ["M5", 13.224, 20.900], ["M5", 13.224, 26.300], ["M5", 13.224, 31.700], ["M5", 13.224, 37.100], ["M5", 13.224, 42.500], ["M5", 13.224, 47.900], ["M5", 13.224, 53.300], ["M5", 13.224, 58.700],
  ["M5", 13.224, 64.100], ["M5", 13.224, 69.500], ["M5", 13.224, 74.900], ["M5", 13.224, 80.300], ["M5", 13.224, 85.700], ["M5", 13.224, 91.100], ["M5", 13.224, 96.500], ["M5", 13.224, 101.900],
  ["M5", 13.224, 107.300], ["M5", 13.224, 112.700], ["M5", 13.224, 118.100], ["M5", 13.224, 123.500], ["M5", 13.224, 128.900], ["M5", 13.224, 134.300], ["M5", 13.224, 139.700], ["M5", 13.224, 145.100],
  ["M5", 13.224, 155.900], ["M5", 18.624, 4.700], ["M5", 18.624, 15.500], ["M5", 18.624, 20.900], ["M5", 18.624, 26.300], ["M5", 18.624, 31.700], ["M5", 18.624, 37.100], ["M5", 18.624, 42.500],
  ["M5", 18.624, 47.900], ["M5", 18.624, 53.300], ["M5", 18.624, 58.700], ["M5", 18.624, 64.100], ["M5", 18.624, 69.500], ["M5", 18.624, 74.900], ["M5", 18.624, 80.300], ["M5", 18.624, 85.700],
  ["M5", 18.624, 91.100], ["M5", 18.624, 96.500], ["M5", 18.624, 101.900], ["M5", 18.624, 107.300], ["M5", 18.624, 112.700], ["M5", 18.624, 118.100], ["M5", 18.624, 123.500], ["M5", 18.624, 128.900],
  ["M5", 18.624, 134.300], ["M5", 18.624, 139.700], ["M5", 18.624, 145.100], ["M5", 18.624, 155.900], ["M5", 24.024, 4.700], ["M5", 24.024, 15.500], ["M5", 24.024, 26.300], ["M5", 24.024, 37.100],
  ["M5", 24.024, 47.900], ["M5", 24.024, 58.700], ["M5", 24.024, 69.500], ["M5", 24.024, 80.300], ["M5", 24.024, 91.100], ["M5", 24.024, 101.900], ["M5", 24.024, 112.700], ["M5", 24.024, 123.500],
  ["M5", 24.024, 134.300], ["M5", 24.024, 145.100], ["M5", 24.024, 155.900], ["M5", 29.424, 4.700], ["M5", 29.424, 15.500], ["M5", 29.424, 26.300], ["M5", 29.424, 37.100], ["M5", 29.424, 47.900],
  ["M5", 29.424, 58.700], ["M5", 29.424, 69.500], ["M5", 29.424, 80.300], ["M5", 29.424, 91.100], ["M5", 29.424, 101.900], ["M5", 29.424, 112.700], ["M5", 29.424, 123.500], ["M5", 29.424, 134.300],
  ["M5", 29.424, 145.100], ["M5", 29.424, 155.900], ["M5", 34.824, 4.700], ["M5", 34.824, 15.500], ["M5", 34.824, 26.300], ["M5", 34.824, 37.100], ["M5", 34.824, 47.900], ["M5", 34.824, 58.700],
  ["M5", 34.824, 69.500], ["M5", 34.824, 80.300], ["M5", 34.824, 91.100], ["M5", 34.824, 101.900], ["M5", 34.824, 112.700], ["M5", 34.824, 123.500], ["M5", 34.824, 134.300], ["M5", 34.824, 145.100],
  ["M5", 34.824, 155.900], ["M5", 40.224, 4.700], ["M5", 40.224, 15.500], ["M5", 40.224, 26.300], ["M5", 40.224, 37.100], ["M5", 40.224, 47.900], ["M5", 40.224, 58.700], ["M5", 40.224, 69.500],
  ["M5", 40.224, 80.300], ["M5", 40.224, 91.100], ["M5", 40.224, 101.900], ["M5", 40.224, 112.700], ["M5", 40.224, 123.500], ["M5", 40.224, 134.300], ["M5", 40.224, 145.100], ["M5", 40.224, 155.900],
  ["M5", 45.624, 4.700], ["M5", 45.624, 15.500], ["M5", 45.624, 26.300], ["M5", 45.624, 37.100], ["M5", 45.624, 47.900], ["M5", 45.624, 58.700], ["M5", 45.624, 69.500], ["M5", 45.624, 80.300],
  ["M5", 45.624, 91.100], ["M5", 45.624, 101.900], ["M5", 45.624, 112.700], ["M5", 45.624, 123.500], ["M5", 45.624, 134.300], ["M5", 45.624, 145.100], ["M5", 45.624, 155.900], ["M5", 51.024, 4.700],
  ["M5", 51.024, 15.500], ["M5", 51.024, 26.300], ["M5", 51.024, 37.100], ["M5", 51.024, 47.900], ["M5", 51.024, 58.700], ["M5", 51.024, 69.500], ["M5", 51.024, 80.300], ["M5", 51.024, 91.100],
  ["M5", 51.024, 101.900], ["M5", 51.024, 112.700], ["M5", 51.024, 123.500], ["M5", 51.024, 134.300], ["M5", 51.024, 145.100], ["M5", 51.024, 155.900], ["M5", 56.424, 4.700], ["M5", 56.424, 15.500],
  ["M5", 56.424, 26.300], ["M5", 56.424, 37.100], ["M5", 56.424, 47.900], ["M5", 56.424, 58.700], ["M5", 56.424, 69.500], ["M5", 56.424, 80.300], ["M5", 56.424, 91.100], ["M5", 56.424, 101.900],
  ["M5", 56.424, 112.700], ["M5", 56.424, 123.500], ["M5", 56.424, 134.300], ["M5", 56.424, 145.100], ["M5", 56.424, 155.900]
]
sources.VSS = [
  ["M5", 2.040, 2.000], ["M5", 2.040, 12.800], ["M5", 2.040, 18.200], ["M5", 2.040, 23.600], ["M5", 2.040, 29.000], ["M5", 2.040, 34.400], ["M5", 2.040, 39.800], ["M5", 2.040, 45.200],
  ["M5", 2.040, 50.600], ["M5", 2.040, 56.000], ["M5", 2.040, 61.400], ["M5", 2.040, 66.800], ["M5", 2.040, 72.200], ["M5", 2.040, 77.600], ["M5", 2.040, 83.000], ["M5", 2.040, 88.400],
  ["M5", 2.040, 93.800], ["M5", 2.040, 99.200], ["M5", 2.040, 104.600], ["M5", 2.040, 110.000], ["M5", 2.040, 115.400], ["M5", 2.040, 120.800], ["M5", 2.040, 126.200], ["M5", 2.040, 131.600],
  ["M5", 2.040, 137.000], ["M5", 2.040, 142.400], ["M5", 2.040, 153.200], ["M5", 7.440, 2.000], ["M5", 7.440, 12.800], ["M5", 7.440, 18.200], ["M5", 7.440, 23.600], ["M5", 7.440, 29.000],
  ["M5", 7.440, 34.400], ["M5", 7.440, 39.800], ["M5", 7.440, 45.200], ["M5", 7.440, 50.600], ["M5", 7.440, 56.000], ["M5", 7.440, 61.400], ["M5", 7.440, 66.800], ["M5", 7.440, 72.200],
  ["M5", 7.440, 77.600], ["M5", 7.440, 83.000], ["M5", 7.440, 88.400], ["M5", 7.440, 93.800], ["M5", 7.440, 99.200], ["M5", 7.440, 104.600], ["M5", 7.440, 110.000], ["M5", 7.440, 115.400],
  ["M5", 7.440, 120.800], ["M5", 7.440, 126.200], ["M5", 7.440, 131.600], ["M5", 7.440, 137.000], ["M5", 7.440, 142.400], ["M5", 7.440, 153.200], ["M5", 12.840, 2.000], ["M5", 12.840, 12.800],
  ["M5", 12.840, 18.200], ["M5", 12.840, 23.600], ["M5", 12.840, 29.000], ["M5", 12.840, 34.400], ["M5", 12.840, 39.800], ["M5", 12.840, 45.200], ["M5", 12.840, 50.600], ["M5", 12.840, 56.000],
  ["M5", 12.840, 61.400], ["M5", 12.840, 66.800], ["M5", 12.840, 72.200], ["M5", 12.840, 77.600], ["M5", 12.840, 83.000], ["M5", 12.840, 88.400], ["M5", 12.840, 93.800], ["M5", 12.840, 99.200],
  ["M5", 12.840, 104.600], ["M5", 12.840, 110.000], ["M5", 12.840, 115.400], ["M5", 12.840, 120.800], ["M5", 12.840, 126.200], ["M5", 12.840, 131.600], ["M5", 12.840, 137.000], ["M5", 12.840, 142.400],
  ["M5", 12.840, 153.200], ["M5", 18.240, 2.000], ["M5", 18.240, 12.800], ["M5", 18.240, 18.200], ["M5", 18.240, 23.600], ["M5", 18.240, 29.000], ["M5", 18.240, 34.400], ["M5", 18.240, 39.800],
  ["M5", 18.240, 45.200], ["M5", 18.240, 50.600], ["M5", 18.240, 56.000], ["M5", 18.240, 61.400], ["M5", 18.240, 66.800], ["M5", 18.240, 72.200], ["M5", 18.240, 77.600], ["M5", 18.240, 83.000],
  ["M5", 18.240, 88.400], ["M5", 18.240, 93.800], ["M5", 18.240, 99.200], ["M5", 18.240, 104.600], ["M5", 18.240, 110.000], ["M5", 18.240, 115.400], ["M5", 18.240, 120.800], ["M5", 18.240, 126.200],
  ["M5", 18.240, 131.600], ["M5", 18.240, 137.000], ["M5", 18.240, 142.400], ["M5", 18.240, 153.200], ["M5", 23.640, 2.000], ["M5", 23.640, 12.800], ["M5", 23.640, 23.600], ["M5", 23.640, 34.400],
  ["M5", 23.640, 45.200], ["M5", 23.640, 56.000], ["M5", 23.640, 66.800], ["M5", 23.640, 77.600], ["M5", 23.640, 88.400], ["M5", 23.640, 99.200], ["M5", 23.640, 110.000], ["M5", 23.640, 120.800],
  ["M5", 23.640, 131.600], ["M5", 23.640, 142.400], ["M5", 23.640, 153.200], ["M5", 29.040, 2.000], ["M5", 29.040, 12.800], ["M5", 29.040, 23.600], ["M5", 29.040, 34.400], ["M5", 29.040, 45.200],
  ["M5", 29.040, 56.000], ["M5", 29.040, 66.800], ["M5", 29.040, 77.600], ["M5", 29.040, 88.400], ["M5", 29.040, 99.200], ["M5", 29.040, 110.000], ["M5", 29.040, 120.800], ["M5", 29.040, 131.600],
  ["M5", 29.040, 142.400], ["M5", 29.040, 153.200], ["M5", 34.440, 2.000], ["M5", 34.440, 12.800], ["M5", 34.440, 23.600], ["M5", 34.440, 34.400], ["M5", 34.440, 45.200], ["M5", 34.440, 56.000],
  ["M5", 34.440, 66.800], ["M5", 34.440, 77.600], ["M5", 34.440, 88.400], ["M5", 34.440, 99.200], ["M5", 34.440, 110.000], ["M5", 34.440, 120.800], ["M5", 34.440, 131.600], ["M5", 34.440, 142.400],
  ["M5", 34.440, 153.200], ["M5", 39.840, 2.000], ["M5", 39.840, 12.800], ["M5", 39.840, 23.600], ["M5", 39.840, 34.400], ["M5", 39.840, 45.200], ["M5", 39.840, 56.000], ["M5", 39.840, 66.800],
  ["M5", 39.840, 77.600], ["M5", 39.840, 88.400], ["M5", 39.840, 99.200], ["M5", 39.840, 110.000], ["M5", 39.840, 120.800], ["M5", 39.840, 131.600], ["M5", 39.840, 142.400], ["M5", 39.840, 153.200],
  ["M5", 45.240, 2.000], ["M5", 45.240, 12.800], ["M5", 45.240, 23.600], ["M5", 45.240, 34.400], ["M5", 45.240, 45.200], ["M5", 45.240, 56.000], ["M5", 45.240, 66.800], ["M5", 45.240, 77.600],
  ["M5", 45.240, 88.400], ["M5", 45.240, 99.200], ["M5", 45.240, 110.000], ["M5", 45.240, 120.800], ["M5", 45.240, 131.600], ["M5", 45.240, 142.400], ["M5", 45.240, 153.200], ["M5", 50.640, 2.000],
  ["M5", 50.640, 12.800], ["M5", 50.640, 23.600], ["M5", 50.640, 34.400], ["M5", 50.640, 45.200], ["M5", 50.640, 56.000], ["M5", 50.640, 66.800], ["M5", 50.640, 77.600], ["M5", 50.640, 88.400],
  ["M5", 50.640, 99.200], ["M5", 50.640, 110.000], ["M5", 50.640, 120.800], ["M5", 50.640, 131.600], ["M5", 50.640, 142.400], ["M5", 50.640, 153.200], ["M5", 56.040, 2.000], ["M5", 56.040, 12.800],
  ["M5", 56.040, 23.600], ["M5", 56.040, 34.400], ["M5", 56.040, 45.200], ["M5", 56.040, 56.000], ["M5", 56.040, 66.800], ["M5", 56.040, 77.600], ["M5", 56.040, 88.400], ["M5", 56.040, 99.200],
  ["M5", 56.040, 110.000], ["M5", 56.040, 120.800], ["M5", 56.040, 131.600], ["M5", 56.040, 142.400], ["M5", 56.040, 153.200]
]
# End of the generated sources
