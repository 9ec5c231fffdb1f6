# Top-level floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
if {![file exists $lane_lef]} {
  error "floorplan: lane abstract $lane_lef is missing"
}
read_layout_views
read_lef $lane_lef
read_timing_views slow
read_verilog $synth_netlist
link_design $block_name
read_constraints $sdc $mode
set_dont_use $dont_use_cells

# Measure the lane
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_cell [$db findMaster $lane_master]
if {$lane_cell eq "NULL"} {
  error "floorplan: no master $lane_master in $lane_lef"
}
set lane_width [expr {[$lane_cell getWidth] / double($units)}]
set lane_height [expr {[$lane_cell getHeight] / double($units)}]
puts "floorplan: lane [format %.3f $lane_width] x [format %.3f $lane_height] um"

# Find the lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set index [lane_index [$inst getName]]
  if {$index eq ""} {
    error "floorplan: lane instance [$inst getName] has no lane number in its name"
  }
  dict set lanes $index $inst
}
if {![dict size $lanes]} {
  error "floorplan: no instance of $lane_master"
}
puts "floorplan: [dict size $lanes] lanes"

# Size the strip
# Slots stay for all eight lanes when fewer are built, so the outline does not depend on LANES.
# Widths are whole sites. place_macro moves each lane east by up to one M5 track to put its pins
# on the tracks, so the core keeps lane_snap of room at the east end for the eight moves.
proc snap {value step} {
  expr {round($value / $step) * $step}
}
set west_region [snap $west_region $site_width]
set channel [snap $channel $site_width]
set spine_gap [snap $spine_gap $site_width]
set spine [snap $spine $site_width]
set lane_slot [snap $lane_width $site_width]
set lane_snap [expr {8 * $site_width}]
set core_rows [expr {int(ceil($lane_height / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$west_region + [llength $west_lanes] * ($lane_slot + $channel) - $channel \
  + $spine_gap + $spine + $spine_gap + [llength $east_lanes] * ($lane_slot + $channel) - $channel + $lane_snap}]
set margin_x [snap $strip_margin $site_width]
set margin_y [snap $strip_margin $row_height]
set die_width [expr {$core_width + $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin_y $core_width [expr {$margin_y + $core_height}]]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, $core_rows rows"

# Place the lanes in one row, west to east
# Each lane starts one channel east of where the last one ended. The east lanes are mirrored
# about the y axis, so their macro column stays on the outer side.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($units)}]
set x [expr {[$core xMin] / double($units) + $west_region}]
foreach index [concat $west_lanes $east_lanes] {
  if {$index == [lindex $east_lanes 0]} {
    set spine_left [expr {$x - $channel}]
    set spine_right [expr {$spine_left + $spine_gap + $spine + $spine_gap}]
    set x $spine_right
  }
  set orientation [expr {$index in $west_lanes ? $west_orientation : $east_orientation}]
  if {[dict exists $lanes $index]} {
    set inst [dict get $lanes $index]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts "floorplan: [$inst getName] at ([format %.3f [expr {[$box xMin] / double($units)}]], [format %.3f $core_bottom]) $orientation"
    set x [expr {[$box xMax] / double($units) + $channel}]
  } else {
    puts "floorplan: slot of u_lane$index left empty"
    set x [expr {$x + $lane_slot + $channel}]
  }
}
foreach index [dict keys $lanes] {
  if {$index ni [concat $west_lanes $east_lanes]} {
    error "floorplan: no slot for u_lane$index"
  }
}
puts "floorplan: spine from [format %.3f $spine_left] to [format %.3f $spine_right] um"

# Cut the rows around the lanes and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# Supply grid and pins
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Swap in the scan flops
# The chains are stitched after global placement, by location. The swap is made now so that
# placement times the scan flops' setup and drive.
swap_scan_flops scan_en
global_connect

# Checks for CI
set faults 0
incr faults [check_macros]
incr faults [check_supplies $reports floorplan]

write_stage $results floorplan
if {$faults} {
  error "floorplan: $faults faults, see above"
}
puts "floorplan: checks passed"
