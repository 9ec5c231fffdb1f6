# Top-level clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the placed top with the lanes' slow view
if {![file exists $lane_lib]} {
  error "clock: lane timing view $lane_lib is missing"
}
read_timing_views slow
read_liberty $lane_lib
read_db $results/$block_name.placed.odb
read_constraints $sdc $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Build the clk and ring_clk trees
# Each lane's clk pin is a sink of the clk tree, balanced by the insertion delay that the lane's
# view states, so the top's registers line up with the lanes' registers rather than their pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Count the port budgets from the tree
set ::clock_tree_built 1
read_constraints $sdc $mode
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/cts.placement.rpt

# Report
estimate_parasitics -placement
report_stage $reports cts
report_clock_skew > $reports/cts.skew.rpt
report_clock_latency > $reports/cts.latency.rpt

# Checks
set faults 0
incr faults [check_constraints $reports cts]
incr faults [check_macros]
incr faults [check_supplies $reports cts]

write_stage $results $block_name.cts
if {$faults} {
  error "clock: $faults faults, see above"
}
puts "clock: checks passed"
