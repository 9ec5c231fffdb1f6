# Top-level supply grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the layer of the lane's supply straps
set lane_supply_layers {}
foreach mterm [$lane_cell getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $lane_supply_layers} {
        lappend lane_supply_layers $layer
      }
    }
  }
}
if {[llength $lane_supply_layers] != 1} {
  error "pdn: lane supply pins on '$lane_supply_layers', expected one layer"
}
set lane_supply_layer [lindex $lane_supply_layers 0]
puts "pdn: lane supply straps on $lane_supply_layer"

# Rails and straps of the standard-cell areas
# The M5 straps are cut around the lanes, so they stand only in the spine, the channels and the
# west-end region.
define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $cell_strap_width -spacing $cell_strap_spacing \
  -pitch $cell_strap_pitch -offset $cell_strap_offset

# Straps over the whole strip
set power_strap_spacing [expr {$landing_pitch / 2 - $power_strap_width}]
add_pdn_stripe -grid top -layer M8 -width $power_strap_width -spacing $power_strap_spacing \
  -pitch $landing_pitch -offset [expr {$landing_pitch / 4}]
set power_strap_spacing [expr {$m9_pitch / 2 - $power_strap_width}]
add_pdn_stripe -grid top -layer M9 -width $power_strap_width -spacing $power_strap_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# Vias of the standard-cell grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $top_cut_pitch

# Land on the lane straps
# Each lane strap gets a via stack wherever an M8 strap of its net crosses it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $lane_halo 0 $lane_halo 0]
add_pdn_connect -grid lanes -layers [list $lane_supply_layer M8] -cut_pitch $stack_cut_pitch

pdngen
