# Top-level timing ECO

source [file join [file dirname [info script]] setup.tcl]

# Read the routed top with its extracted wires at both corners
set rcx_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file -flow $rcx_rules
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lane_views/pli_lane_$corner.lib
}
read_db $results/$block_name.routed.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.routed.spef
}
report_corners $reports eco_before
set block [ord::get_db_block]

# Note each cell's master, and lock every placed cell
# Only new and resized cells then move in legalization.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair on the extracted wires
global_route -start_incremental
set eco_setup_margin [flow_setting ECO_SETUP_MARGIN 5]
set eco_hold_margin [flow_setting ECO_HOLD_MARGIN 3]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Repair slew and capacitance on the nets that miss them
# The mode pins are taken out of case analysis first, because the timer gives a constant net no
# slew, and sign-off judges them: an inverter of the test_mode tree drove a 116 um net at 0.42 ns
# against 0.32 ns after the route. repair_design on every net also buffers nets over the lanes
# against crosstalk, which no limit asks for, so every other net is held.
# ECO_SLEW_LIMIT, in ps, picks and repairs the nets over it instead of over the Liberty limits, for
# a timer that reads slews a few percent under sign-off's.
set mode_pins [get_ports {test_mode scan_en mbist_en}]
unset_case_analysis $mode_pins
set eco_slew_limit [flow_setting ECO_SLEW_LIMIT {}]
if {$eco_slew_limit ne {}} {
  set_max_transition $eco_slew_limit [current_design]
  puts "flow: eco slew limit $eco_slew_limit ps"
}
set limit_nets {}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $limits \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      lappend limit_nets $net
    }
  }
}
puts "flow: eco [llength $limit_nets] nets over their slew or capacitance limit"
if {[llength $limit_nets]} {
  set_dont_touch [get_nets *]
  unset_dont_touch $limit_nets
  repair_design
  unset_dont_touch [get_nets *]
}
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.routed.spef
}

# Repair hold in the test modes
# In shift and capture both clocks come from the tester in phase, and the ring node's words reach
# the clk registers of u_ring_regs through a ring_clk tree some 140 ps shorter than the core's.
# The clock stage's repair on estimated wires left 17 of them up to 51 ps short at sign-off.
# Each reading of the constraints sets the port loads again, which are timed wrongly until the
# parasitics are read again too.
set main_mode $mode
foreach test_mode {mbist shift capture} {
  read_constraints $sdc $test_mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$block_name.routed.spef
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "flow: eco hold repaired in mode $test_mode, worst [format %.1f [sta::worst_slack -min]]"
}
read_constraints $sdc $main_mode
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.routed.spef
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of a new or resized cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: eco changed $changed cells, rerouting [dict size $nets] nets"
global_route -end_incremental

# Route the changed nets in detail
set route_time_limit [flow_setting ROUTE_TIME_LIMIT 2700]
detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit -verbose 1

# Fill the rows again
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/eco.placement.rpt

# Count violations and antennas
if {![file exists $reports/eco.drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco.drc.rpt]]]
set antennas [check_antennas -report_file $reports/eco.antenna.rpt]
puts "check: router violations $violations, antenna violations $antennas"

# Write the final top before extraction
write_stage $results $block_name.final
write_verilog $results/$block_name.final.v

# Extract and time both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$block_name.final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.final.spef
}
report_stage $reports final
report_corners $reports final
unset_case_analysis $mode_pins
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.rpt
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.final.spef
}

# Report hold in the test modes
foreach test_mode {mbist shift capture} {
  read_constraints $sdc $test_mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$block_name.final.spef
  }
  puts "flow: final $test_mode hold WNS [format %.1f [sta::worst_slack -min]], setup WNS [format %.1f [sta::worst_slack -max]]"
}
read_constraints $sdc $main_mode
set_propagated_clock [all_clocks]

# Stop on violations and unconstrained endpoints
# ECO_OPEN_PINS lists, space-separated, the glob patterns of pins that check_setup may list.
set faults [expr {$violations + $antennas}]
incr faults [check_constraints $reports final [flow_setting ECO_OPEN_PINS {qcmd_data\[*\]}]]
incr faults [check_macros]
incr faults [check_supplies $reports final]
if {$faults} {
  error "eco: $faults faults, see above"
}
puts "flow: eco checks passed"
