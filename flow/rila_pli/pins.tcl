# Top-level pins

# Put the clock and core reset at the spine's centre on the south edge
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set offset [expr {-($clock_pin_pitch * ([llength $clock_pins] - 1)) / 2}]
foreach name $clock_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  place_pin -pin_name $name -layer $clock_pin_layer \
    -location [list [expr {$spine_centre + $offset}] 0] -force_to_die_boundary
  puts "pins: $name on the south edge at x [format %.3f [expr {$spine_centre + $offset}]]"
  set offset [expr {$offset + $clock_pin_pitch}]
}

# Constrain each interface to its edge
# Pins over the spine keep one halo from the lanes' edges, so no pin overhangs a lane.
set spine_range [format %.3f-%.3f [expr {$spine_left + $lane_halo}] [expr {$spine_right - $lane_halo}]]
foreach {edge span group patterns} $pin_groups {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pins: no port matches $group ($patterns)"
  }
  set region [expr {$span eq "spine" ? "$edge:$spine_range" : "$edge:*"}]
  set_io_pin_constraint -region $region -pin_names $names
  puts "pins: [llength $names] $group pins on $region"
}

# Place the rest, none on the east edge
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude right:* -corner_avoidance $strip_margin
