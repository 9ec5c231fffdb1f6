# Lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 22,000 cells
cells = 44000

# Core clock in the functional and MBIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Scan shift and capture at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Partition metal: M1 to M5, supplies included
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Lane share of the 2% static drop
[limits]
ir_drop_pct = 0.5

# Macro power stated by the specification
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# Outline at the RTL freeze: 58.914 x 159.300 um (9,385.0 um2), 54% utilization
[[goal]]
figure = "die_area_um2"
max = 9386
