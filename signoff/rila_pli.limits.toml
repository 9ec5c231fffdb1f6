# Top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 14,000 cells of the top's own logic
cells = 28000

# Core clock in the functional and MBIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Scan shift and capture at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Fill port, south edge
[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Block-request port, south edge
[[timing.port]]
name = "breq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Query-command port, north edge
[[timing.port]]
name = "qcmd_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Result port, north edge
[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Register ring, west edge
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Signals up to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Top share of the 2% static drop
[limits]
ir_drop_pct = 1.5

# Union at eight IDs a cycle, in steady state
[[goal]]
figure = "bench_union_ids_per_kcycle"
min = 8000

# Intersection: one candidate round every two cycles
[[goal]]
figure = "bench_rounds_per_kcycle"
min = 500

# BIST of all 24 macros, ring reads included
[[goal]]
figure = "bench_bist_cycles"
max = 6000

# Strip at the RTL freeze: 586.710 x 163.080 um (95,680.7 um2), 3.6:1
[[goal]]
figure = "die_area_um2"
max = 95681
