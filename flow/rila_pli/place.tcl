# Top-level placement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan with the lanes' slow view
# Without the lane's timing view the paths into and out of the lanes would go untimed, so the
# stage stops instead.
if {![file exists $lane_lib]} {
  error "place: lane timing view $lane_lib is missing"
}
read_timing_views slow
read_liberty $lane_lib
read_db $results/floorplan.odb
read_constraints $sdc $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Find the spine's rows
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($lane_halo * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set index [lane_index [$inst getName]]
  if {$index == [lindex $west_lanes end]} {
    set spine_left [expr {[[$inst getBBox] xMax] + $halo}]
  }
  if {$index == [lindex $east_lanes 0]} {
    set spine_right [expr {[[$inst getBBox] xMin] - $halo}]
  }
}

# Hold the top's logic in the spine
# The netlist is flat, so the held cells are the registers and the logic cones that feed them,
# up to the next register, lane or port. Left free, the placer pulls the merge network's leaf
# units and the candidate tree's input registers toward their lanes into the channels, and the
# paths between the units then run out and back across the spine. The placer keeps the other
# cells out of the region, so every register but the ring node's is held.
set spine_region [odb::dbRegion_create $block spine_logic]
odb::dbBox_create $spine_region $spine_left [$core yMin] $spine_right [$core yMax]
$spine_region setRegionType INCLUSIVE
set cone {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  set west 0
  foreach pattern $west_groups {
    if {[string match $pattern $name]} {
      set west 1
    }
  }
  if {!$west} {
    lappend cone $inst
  }
}
set held 0
while {[llength $cone]} {
  set inst [lindex $cone end]
  set cone [lrange $cone 0 end-1]
  if {[$inst getRegion] ne "NULL"} continue
  $spine_region addInst $inst
  incr held
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential] || [$source getRegion] ne "NULL"} continue
      lappend cone $source
    }
  }
}
puts "place: $held cells held in the spine, x [format %.3f [expr {$spine_left / double($units)}]] to [format %.3f [expr {$spine_right / double($units)}]] um"

# Place the top's cells around the fixed lanes
global_placement -timing_driven -density $place_density

# Release the spine
# The placer keeps every cell outside the region out of its box, and so does the legalizer.
# Port buffers and repair buffers are not members, so the region goes before they are added.
foreach inst [$spine_region getRegionInsts] {
  $spine_region removeInst $inst
}
odb::dbRegion_destroy $spine_region
file mkdir $results/steps
write_db $results/steps/global_placed.odb

# Stitch the chains by location
# The ring node's flops sit by the west-edge scan ports, so they open chain 0 ahead of a lockup
# latch on ring_clk. The first stage of a synchronizer must not drive a scan output.
set scan_chains 8
set scan_longest 700
set scan_band 2.16
set lockup_latch DLLx1_ASAP7_75t_L
set sync_first_stages {*.u_sync.meta_q*}
stitch_scan_chains_lockup $scan_chains $scan_longest $scan_band ring_clk $lockup_latch $sync_first_stages

# Build the scan enable tree
# scan_en is constant in every mode, so the timer never sees its delay. Left to the placer's
# repair it was a chain of buffers 25 levels deep.
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_tile 10.8
buffer_scan_enable scan_en $scan_enable_buffer $scan_enable_fanout $scan_enable_tile

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Repair setup, leaving hold for the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
write_db $results/steps/setup_repaired.odb

# Give spare slack back to LVT
# Setup repair reaches for SLVT cells, which took the top to a third of its cells in SLVT. This
# turns cells on paths with slack to spare back to LVT, to hold the share under 28%.
estimate_parasitics -placement
repair_timing -recover_power $vt_recover_percent

# Repair setup again toward the margin that the routes will want
estimate_parasitics -placement
repair_timing -setup -setup_margin $route_margin

# Legalize
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/placed.placement.rpt

# Report timing at the slow corner
estimate_parasitics -placement
report_stage $reports placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed.limits.rpt

# Report the use of each standard-cell area
# An area runs the full height of the core between two lanes, or between a lane and the core's
# edge. Use counts cell area over the row area left inside it.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set edges [list [$core xMin]]
set lane_names {}
foreach entry [lsort -integer -index 0 $lanes] {
  set inst [lindex $entry 1]
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  lappend lane_names [$inst getName]
}
lappend edges [$core xMax]
set area_names [list west_region]
for {set index 1} {$index < [llength $lane_names]} {incr index} {
  set left [lindex $lane_names [expr {$index - 1}]]
  set right [lindex $lane_names $index]
  if {[lane_index $left] == [lindex $west_lanes end] && [lane_index $right] == [lindex $east_lanes 0]} {
    lappend area_names spine
  } else {
    lappend area_names "channel_[lane_index $left]_[lane_index $right]"
  }
}
lappend area_names east_end
set file [open $reports/placed.areas.rpt w]
puts $file [format "%-28s %9s %10s %10s %6s" area width_um rows_um2 cells_um2 use]
foreach name $area_names {left right} $edges {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    if {$overlap > 0} {
      set row_area [expr {$row_area + double($overlap) * [$box dy] / $units / $units}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre >= $left && $centre < $right} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  set use [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  set line [format "%-28s %9.3f %10.1f %10.1f %5.1f%%" $name [expr {($right - $left) / double($units)}] $row_area $cell_area $use]
  puts $file $line
  puts "place: $line"
}
close $file

# Estimate congestion by a global route
global_route -allow_congestion -congestion_report_file $reports/placed.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/placed.routed_estimate.rpt
report_tns >> $reports/placed.routed_estimate.rpt
puts "place: worst setup slack after global route [format %.1f [sta::worst_slack -max]]"

# Checks for CI
set faults 0
incr faults [check_constraints $reports placed]
incr faults [check_macros]
incr faults [check_supplies $reports placed]

write_stage $results $block_name.placed
write_verilog $results/$block_name.placed.v
if {$faults} {
  error "place: $faults faults, see above"
}
puts "place: checks passed"
