# Top-level routing

source [file join [file dirname [info script]] setup.tcl]

# Read the top with its tree and the lanes' views at both corners
set rcx_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file -flow $rcx_rules
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  set view $lane_views/pli_lane_$corner.lib
  if {![file exists $view]} {
    error "route: lane timing view $view is missing"
  }
  read_liberty -corner $corner $view
}
read_db $results/$block_name.grouted.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route globally again for the guides
global_route -congestion_iterations 50 -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports route_grouted

# Repair antennas on the guides
# Long top wires over the lanes run on M6 and M7 and end on the lanes' M4 and M5 pins.
set antenna_margin [flow_setting ANTENNA_MARGIN 30]
repair_antennas -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Route in detail on M2 to M7
# The time limit ends a route that does not converge, with its violations left and counted below.
set route_time_limit [flow_setting ROUTE_TIME_LIMIT 2700]
detailed_route -output_drc $reports/routed.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit -verbose 1

# Fill the rows
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/routed.placement.rpt

# Count violations and antennas
if {![file exists $reports/routed.drc.rpt]} {
  error "route: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/routed.drc.rpt]]]
set antennas [check_antennas -report_file $reports/routed.antenna.rpt]
puts "check: router violations $violations, antenna violations $antennas"

# Write the routed top before extraction, which drops the router's patches
write_stage $results $block_name.routed
write_verilog $results/$block_name.routed.v

# Extract and time both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$block_name.routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.routed.spef
}
report_stage $reports routed
report_corners $reports routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed.limits.rpt

# Report wire length
set units [$block getDbUnitsPerMicron]
set length 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts "flow: routed wire length [format %.0f [expr {double($length) / $units}]] um"

# Stop on violations and unconstrained endpoints
# qcmd_data bits 3 to 7 and 16 to 63 drive nothing, as at the clock tree stage.
set faults [expr {$violations + $antennas}]
incr faults [check_constraints $reports routed {qcmd_data\[*\]}]
incr faults [check_macros]
incr faults [check_supplies $reports routed]
if {$faults} {
  error "route: $faults faults, see above"
}
puts "flow: route checks passed"
