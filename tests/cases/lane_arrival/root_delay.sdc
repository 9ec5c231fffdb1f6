# Bad case of the lane arrival check: 1.4's constraints with 8 ps added at the clock root

source [file join [file dirname [info script]] .. .. .. constraints pli_lane_r14.sdc]

# Delay the clock at its source
# Every register arrives 8 ps later, beyond the 5 ps that the check allows.
set_clock_latency -source 8 [get_clocks clk]
