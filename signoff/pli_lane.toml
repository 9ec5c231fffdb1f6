# Lane partition sign-off
include = "signoff/pli_lane.limits.toml"
design = "designs/pli_lane.json"

# Routed lane, its DEF written before extraction
[files]
synth = "build/pli_lane/pli_lane.synth.v"
def = "build/pli_lane/pli_lane.routed.def"
gds = "build/pli_lane/pli_lane.gds"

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

# test_mode is on the lane's ports so that the top wires every lane alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no clock gate and its reset is a plain register stage, so nothing in it is held open or bypassed in test_mode and it never reads the pin; its scan flops take scan_en and scan_in alone"

# Supply feeds where the top's M8 straps land on the lane's M5 straps
# The top's straps cross the lane every 10.8 um, VSS 2.7 um and VDD 8.1 um above the lane's
# origin, and each point stands on the centre line of one of the eleven straps of its net. The
# lane is fed there alone, not along the whole strap, so that its drop and the top's add up.
[power]
sources.VDD = [
  ["M5", 2.232, 8.1], ["M5", 2.232, 18.9], ["M5", 2.232, 29.7], ["M5", 2.232, 40.5], ["M5", 2.232, 51.3], ["M5", 2.232, 62.1], ["M5", 2.232, 72.9], ["M5", 2.232, 83.7], ["M5", 2.232, 94.5], ["M5", 2.232, 105.3], ["M5", 2.232, 116.1], ["M5", 2.232, 126.9], ["M5", 2.232, 137.7], ["M5", 2.232, 148.5],
  ["M5", 7.632, 8.1], ["M5", 7.632, 18.9], ["M5", 7.632, 29.7], ["M5", 7.632, 40.5], ["M5", 7.632, 51.3], ["M5", 7.632, 62.1], ["M5", 7.632, 72.9], ["M5", 7.632, 83.7], ["M5", 7.632, 94.5], ["M5", 7.632, 105.3], ["M5", 7.632, 116.1], ["M5", 7.632, 126.9], ["M5", 7.632, 137.7], ["M5", 7.632, 148.5],
  ["M5", 13.032, 8.1], ["M5", 13.032, 18.9], ["M5", 13.032, 29.7], ["M5", 13.032, 40.5], ["M5", 13.032, 51.3], ["M5", 13.032, 62.1], ["M5", 13.032, 72.9], ["M5", 13.032, 83.7], ["M5", 13.032, 94.5], ["M5", 13.032, 105.3], ["M5", 13.032, 116.1], ["M5", 13.032, 126.9], ["M5", 13.032, 137.7], ["M5", 13.032, 148.5],
  ["M5", 18.432, 8.1], ["M5", 18.432, 18.9], ["M5", 18.432, 29.7], ["M5", 18.432, 40.5], ["M5", 18.432, 51.3], ["M5", 18.432, 62.1], ["M5", 18.432, 72.9], ["M5", 18.432, 83.7], ["M5", 18.432, 94.5], ["M5", 18.432, 105.3], ["M5", 18.432, 116.1], ["M5", 18.432, 126.9], ["M5", 18.432, 137.7], ["M5", 18.432, 148.5],
  ["M5", 23.832, 8.1], ["M5", 23.832, 18.9], ["M5", 23.832, 29.7], ["M5", 23.832, 40.5], ["M5", 23.832, 51.3], ["M5", 23.832, 62.1], ["M5", 23.832, 72.9], ["M5", 23.832, 83.7], ["M5", 23.832, 94.5], ["M5", 23.832, 105.3], ["M5", 23.832, 116.1], ["M5", 23.832, 126.9], ["M5", 23.832, 137.7], ["M5", 23.832, 148.5],
  ["M5", 29.232, 8.1], ["M5", 29.232, 18.9], ["M5", 29.232, 29.7], ["M5", 29.232, 40.5], ["M5", 29.232, 51.3], ["M5", 29.232, 62.1], ["M5", 29.232, 72.9], ["M5", 29.232, 83.7], ["M5", 29.232, 94.5], ["M5", 29.232, 105.3], ["M5", 29.232, 116.1], ["M5", 29.232, 126.9], ["M5", 29.232, 137.7], ["M5", 29.232, 148.5],
  ["M5", 34.632, 8.1], ["M5", 34.632, 18.9], ["M5", 34.632, 29.7], ["M5", 34.632, 40.5], ["M5", 34.632, 51.3], ["M5", 34.632, 62.1], ["M5", 34.632, 72.9], ["M5", 34.632, 83.7], ["M5", 34.632, 94.5], ["M5", 34.632, 105.3], ["M5", 34.632, 116.1], ["M5", 34.632, 126.9], ["M5", 34.632, 137.7], ["M5", 34.632, 148.5],
  ["M5", 40.032, 8.1], ["M5", 40.032, 18.9], ["M5", 40.032, 29.7], ["M5", 40.032, 40.5], ["M5", 40.032, 51.3], ["M5", 40.032, 62.1], ["M5", 40.032, 72.9], ["M5", 40.032, 83.7], ["M5", 40.032, 94.5], ["M5", 40.032, 105.3], ["M5", 40.032, 116.1], ["M5", 40.032, 126.9], ["M5", 40.032, 137.7], ["M5", 40.032, 148.5],
  ["M5", 45.432, 8.1], ["M5", 45.432, 18.9], ["M5", 45.432, 29.7], ["M5", 45.432, 40.5], ["M5", 45.432, 51.3], ["M5", 45.432, 62.1], ["M5", 45.432, 72.9], ["M5", 45.432, 83.7], ["M5", 45.432, 94.5], ["M5", 45.432, 105.3], ["M5", 45.432, 116.1], ["M5", 45.432, 126.9], ["M5", 45.432, 137.7], ["M5", 45.432, 148.5],
  ["M5", 50.832, 8.1], ["M5", 50.832, 18.9], ["M5", 50.832, 29.7], ["M5", 50.832, 40.5], ["M5", 50.832, 51.3], ["M5", 50.832, 62.1], ["M5", 50.832, 72.9], ["M5", 50.832, 83.7], ["M5", 50.832, 94.5], ["M5", 50.832, 105.3], ["M5", 50.832, 116.1], ["M5", 50.832, 126.9], ["M5", 50.832, 137.7], ["M5", 50.832, 148.5],
  ["M5", 56.232, 8.1], ["M5", 56.232, 18.9], ["M5", 56.232, 29.7], ["M5", 56.232, 40.5], ["M5", 56.232, 51.3], ["M5", 56.232, 62.1], ["M5", 56.232, 72.9], ["M5", 56.232, 83.7], ["M5", 56.232, 94.5], ["M5", 56.232, 105.3], ["M5", 56.232, 116.1], ["M5", 56.232, 126.9], ["M5", 56.232, 137.7], ["M5", 56.232, 148.5]
]
sources.VSS = [
  ["M5", 2.040, 2.7], ["M5", 2.040, 13.5], ["M5", 2.040, 24.3], ["M5", 2.040, 35.1], ["M5", 2.040, 45.9], ["M5", 2.040, 56.7], ["M5", 2.040, 67.5], ["M5", 2.040, 78.3], ["M5", 2.040, 89.1], ["M5", 2.040, 99.9], ["M5", 2.040, 110.7], ["M5", 2.040, 121.5], ["M5", 2.040, 132.3], ["M5", 2.040, 143.1],
  ["M5", 7.440, 2.7], ["M5", 7.440, 13.5], ["M5", 7.440, 24.3], ["M5", 7.440, 35.1], ["M5", 7.440, 45.9], ["M5", 7.440, 56.7], ["M5", 7.440, 67.5], ["M5", 7.440, 78.3], ["M5", 7.440, 89.1], ["M5", 7.440, 99.9], ["M5", 7.440, 110.7], ["M5", 7.440, 121.5], ["M5", 7.440, 132.3], ["M5", 7.440, 143.1],
  ["M5", 12.840, 2.7], ["M5", 12.840, 13.5], ["M5", 12.840, 24.3], ["M5", 12.840, 35.1], ["M5", 12.840, 45.9], ["M5", 12.840, 56.7], ["M5", 12.840, 67.5], ["M5", 12.840, 78.3], ["M5", 12.840, 89.1], ["M5", 12.840, 99.9], ["M5", 12.840, 110.7], ["M5", 12.840, 121.5], ["M5", 12.840, 132.3], ["M5", 12.840, 143.1],
  ["M5", 18.240, 2.7], ["M5", 18.240, 13.5], ["M5", 18.240, 24.3], ["M5", 18.240, 35.1], ["M5", 18.240, 45.9], ["M5", 18.240, 56.7], ["M5", 18.240, 67.5], ["M5", 18.240, 78.3], ["M5", 18.240, 89.1], ["M5", 18.240, 99.9], ["M5", 18.240, 110.7], ["M5", 18.240, 121.5], ["M5", 18.240, 132.3], ["M5", 18.240, 143.1],
  ["M5", 23.640, 2.7], ["M5", 23.640, 13.5], ["M5", 23.640, 24.3], ["M5", 23.640, 35.1], ["M5", 23.640, 45.9], ["M5", 23.640, 56.7], ["M5", 23.640, 67.5], ["M5", 23.640, 78.3], ["M5", 23.640, 89.1], ["M5", 23.640, 99.9], ["M5", 23.640, 110.7], ["M5", 23.640, 121.5], ["M5", 23.640, 132.3], ["M5", 23.640, 143.1],
  ["M5", 29.040, 2.7], ["M5", 29.040, 13.5], ["M5", 29.040, 24.3], ["M5", 29.040, 35.1], ["M5", 29.040, 45.9], ["M5", 29.040, 56.7], ["M5", 29.040, 67.5], ["M5", 29.040, 78.3], ["M5", 29.040, 89.1], ["M5", 29.040, 99.9], ["M5", 29.040, 110.7], ["M5", 29.040, 121.5], ["M5", 29.040, 132.3], ["M5", 29.040, 143.1],
  ["M5", 34.440, 2.7], ["M5", 34.440, 13.5], ["M5", 34.440, 24.3], ["M5", 34.440, 35.1], ["M5", 34.440, 45.9], ["M5", 34.440, 56.7], ["M5", 34.440, 67.5], ["M5", 34.440, 78.3], ["M5", 34.440, 89.1], ["M5", 34.440, 99.9], ["M5", 34.440, 110.7], ["M5", 34.440, 121.5], ["M5", 34.440, 132.3], ["M5", 34.440, 143.1],
  ["M5", 39.840, 2.7], ["M5", 39.840, 13.5], ["M5", 39.840, 24.3], ["M5", 39.840, 35.1], ["M5", 39.840, 45.9], ["M5", 39.840, 56.7], ["M5", 39.840, 67.5], ["M5", 39.840, 78.3], ["M5", 39.840, 89.1], ["M5", 39.840, 99.9], ["M5", 39.840, 110.7], ["M5", 39.840, 121.5], ["M5", 39.840, 132.3], ["M5", 39.840, 143.1],
  ["M5", 45.240, 2.7], ["M5", 45.240, 13.5], ["M5", 45.240, 24.3], ["M5", 45.240, 35.1], ["M5", 45.240, 45.9], ["M5", 45.240, 56.7], ["M5", 45.240, 67.5], ["M5", 45.240, 78.3], ["M5", 45.240, 89.1], ["M5", 45.240, 99.9], ["M5", 45.240, 110.7], ["M5", 45.240, 121.5], ["M5", 45.240, 132.3], ["M5", 45.240, 143.1],
  ["M5", 50.640, 2.7], ["M5", 50.640, 13.5], ["M5", 50.640, 24.3], ["M5", 50.640, 35.1], ["M5", 50.640, 45.9], ["M5", 50.640, 56.7], ["M5", 50.640, 67.5], ["M5", 50.640, 78.3], ["M5", 50.640, 89.1], ["M5", 50.640, 99.9], ["M5", 50.640, 110.7], ["M5", 50.640, 121.5], ["M5", 50.640, 132.3], ["M5", 50.640, 143.1],
  ["M5", 56.040, 2.7], ["M5", 56.040, 13.5], ["M5", 56.040, 24.3], ["M5", 56.040, 35.1], ["M5", 56.040, 45.9], ["M5", 56.040, 56.7], ["M5", 56.040, 67.5], ["M5", 56.040, 78.3], ["M5", 56.040, 89.1], ["M5", 56.040, 99.9], ["M5", 56.040, 110.7], ["M5", 56.040, 121.5], ["M5", 56.040, 132.3], ["M5", 56.040, 143.1]
]
