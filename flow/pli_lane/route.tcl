# Lane routing

source [file join [file dirname [info script]] setup.tcl]

# Read the lane with its tree at both corners
# With the rules file set first, estimates foretell extraction, and setRC.tcl leaves them so.
set rcx_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file -flow $rcx_rules
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$block_name.cts.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Stop on macro pins off the M4 tracks
# The router finds no access to a pin that a track misses or crosses off-centre (DRT-0073), and
# the floorplan places every macro so that none does.
set block [ord::get_db_block]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin - track_pitch
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "route: $off_track macro pins lie off the M4 tracks"
}
puts "flow: every macro pin lies on an M4 track"

# Reserve capacity on the lower layers
# M2 holds the rails and most pin access, and the straps already take part of M5.
set layer_adjustments [flow_setting ROUTE_LAYER_ADJUSTMENTS {M2 0.45 M3 0.3 M4 0.2 M5 0.2}]
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally
# Without -allow_congestion the router stops on overflow, which is the first judgement.
global_route -congestion_iterations 50 -congestion_report_file $reports/grouted.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports grouted_before_repair

# Repair on the global routes
hold_macro_input_drivers
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_margin [flow_setting SETUP_MARGIN 0]
set hold_margin [flow_setting HOLD_MARGIN 5]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Judge the global route
estimate_parasitics -global_routing
report_stage $reports grouted
report_corners $reports grouted
write_stage $results $block_name.grouted
set judge_setup [flow_setting ROUTE_JUDGE_SETUP -15]
set judge_hold [flow_setting ROUTE_JUDGE_HOLD -5]
set setup_worst [expr {[sta::worst_slack -max]}]
set hold_worst [expr {[sta::worst_slack -min]}]
if {$setup_worst < $judge_setup || $hold_worst < $judge_hold} {
  error "route: global route misses by [format %.1f $setup_worst] ps setup and [format %.1f $hold_worst] ps hold,\
    beyond $judge_setup and $judge_hold; detailed route not started"
}
if {[flow_setting ROUTE_STOP_AFTER ""] eq "global"} {
  puts "flow: stopped after the global route"
  return
}

# Keep vias and M5 off the macro pins
# A VIA45 dropped on a pin has an M4 pad 46 nm long, which comes within 17 nm of the macro's own
# supply stripe where the stripe runs in line with the pin and ends 24 nm from it. Blocking V4
# over the pins alone still left the router one via there, fed by an M5 wire along the pin edge,
# so V4 and M5 are both blocked over each macro's column of pins, and every pin is reached on M4.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    if {$left eq {} || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$right eq {} || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
  set macro [$inst getBBox]
  foreach name {V4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      $left [$macro yMin] $right [$macro yMax]
  }
  puts "flow: V4 and M5 blocked over the pins of [$inst getName]"
}

# Route in detail on M2 to M5
# The time limit ends a route that does not converge, with its violations left and counted below.
set route_time_limit [flow_setting ROUTE_TIME_LIMIT 2700]
detailed_route -output_drc $reports/routed.drc.rpt -top_routing_layer M5 \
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

# Write the routed lane before extraction, which drops the router's patches
write_stage $results $block_name.routed
write_verilog $results/$block_name.routed.v

# Extract and time both corners
# One SPEF read for each corner, so that the fast corner is not left on the first reading.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$block_name.routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.routed.spef
}
report_stage $reports routed
report_corners $reports routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed.limits.rpt

# Report wire length
set block [ord::get_db_block]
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
set faults [expr {$violations + $antennas}]
incr faults [check_constraints $reports routed]
incr faults [check_macros]
incr faults [check_supplies $reports routed]
if {$faults} {
  error "route: $faults faults, see above"
}
puts "flow: route checks passed"
