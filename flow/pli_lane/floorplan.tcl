# Lane floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_layout_views
read_timing_views slow
read_verilog $synth_netlist
link_design $block_name
read_constraints $sdc $mode
set_dont_use $dont_use_cells

# Size the die and rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

# Find the column's macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column {}
foreach {role master pattern} $macro_column {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {$pattern ne {} && ![string match $pattern [$inst getName]]} continue
    if {[lsearch -exact $column $inst] >= 0} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "floorplan: $role needs one $master matching '$pattern', found [llength $found]"
  }
  lappend column $role [lindex $found 0]
}

# Stack the column on the west edge, centred in height
set column_height [expr {$macro_gap * ([llength $column] / 2 - 1)}]
foreach {role inst} $column {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($units)}]
}
set row_units [expr {round($row_height * $units)}]
set margin_units [expr {round($core_margin * $units)}]
set gap_units [expr {round($macro_gap * $units)}]
set y [expr {$margin_units + round(($core_height - $column_height) / 2 / $row_height) * $row_units}]

# Find the lane's M4 tracks
set macro_pin_layer M4
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin - track_pitch

# Move each macro to the nearest row that puts its pins on the tracks
# On rows alone the 24 nm pins lie up to 24 nm off the 48 nm tracks, and the router finds no
# access to them. Rows and tracks meet every 2.16 um. The skip table may move up or down from its
# centred row, and each macro above it moves up only, to keep at least the gap.
set first_macro 1
foreach {role inst} $column {
  place_macro -macro_name [$inst getName] -location [list $core_margin [expr {$y / double($units)}]] \
    -orientation $macro_orientation -exact
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    lappend offsets [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  }
  set phases [lsort -unique -integer [lmap offset $offsets {expr {$offset % $track_pitch}}]]
  if {[llength $phases] != 1} {
    error "floorplan: pins of [$inst getName] lie on no single $track_pitch grid"
  }
  set shift {}
  for {set step 0} {$step < $track_pitch && $shift eq {}} {incr step} {
    foreach rows [expr {$first_macro ? [list $step [expr {-$step}]] : $step}] {
      if {($y + $rows * $row_units + $phases - $track_origin) % $track_pitch == 0} {
        set shift $rows
        break
      }
    }
  }
  if {$shift eq {}} {
    error "floorplan: no row puts the pins of [$inst getName] on the $macro_pin_layer tracks"
  }
  set y [expr {$y + $shift * $row_units}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $core_margin [expr {$y / double($units)}]] \
    -orientation $macro_orientation -exact
  $inst setPlacementStatus LOCKED
  puts "floorplan: $role [$inst getName] at ([format %.3f $core_margin], [format %.3f [expr {$y / double($units)}]])\
    $macro_orientation, $shift rows onto the $macro_pin_layer tracks"
  set y [expr {$y + [[$inst getMaster] getHeight] + $gap_units}]
  set y [expr {$margin_units + ($y - $margin_units + $row_units - 1) / $row_units * $row_units}]
  set first_macro 0
}

# Keep cells off the macros' edges
foreach {role inst} $column {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $units)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, 0)}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the supply grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Place the signal pins by interface
foreach {edge group patterns} $pin_groups {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -region $edge:* -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  puts "floorplan: [llength $names] $group pins on the $edge edge"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0

# Swap in the scan flops
swap_scan_flops scan_en
global_connect

write_stage $results floorplan
