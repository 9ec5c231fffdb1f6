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
set landing_strap_spacing [expr {$landing_pitch / 2 - $landing_strap_width}]
add_pdn_stripe -grid top -layer M8 -width $landing_strap_width -spacing $landing_strap_spacing \
  -pitch $landing_pitch -offset $landing_offset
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
add_pdn_connect -grid lanes -layers [list $lane_supply_layer M8] -cut_pitch $stack_cut_pitch \
  -max_columns $landing_columns

pdngen

# Thin the landings away from the macro columns
# Only the macros need a landing every 5.4 um. Over the rest of each lane the stacks of every
# other M8 strap of each net are taken out again, so that they close a tenth of the M6 tracks
# there rather than a fifth. The top's wires to the outer lanes' south pins cross the lanes and
# channels beside the spine in the lanes' southern part, where detailed routing did not converge
# with all of them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($landing_column_reach * $units)}]
lassign $landing_column_span column_bottom column_top
set column_bottom [expr {round($column_bottom * $units)}]
set column_top [expr {round($column_top * $units)}]
set pitch [expr {round($landing_pitch * $units)}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set outline [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY FN}}]
  foreach name {VDD VSS} {
    set stacks {}
    set patches {}
    set first {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
          lappend patches $box
          continue
        }
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {[[[$box getBlockVia] getBottomLayer] getName] ni {M5 M6 M7}} continue
        lassign [$box getViaXY] x y
        if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
        set from_edge [expr {$mirrored ? [$outline xMax] - $x : $x - [$outline xMin]}]
        if {$first eq {} || $y < $first} {
          set first $y
        }
        set from_bottom [expr {$y - [$outline yMin]}]
        if {$from_edge > $reach || $from_bottom < $column_bottom || $from_bottom > $column_top} {
          lappend stacks $box $y
        }
      }
    }
    set gone {}
    foreach {box y} $stacks {
      if {round(double($y - $first) / $pitch) % 2} {
        lappend gone [$box getViaXY]
        odb::dbSBox_destroy $box
        incr removed
      }
    }

    # Take out the M6 and M7 patches that pdngen left at those stacks
    foreach box $patches {
      foreach point $gone {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: removed $removed landing vias and patches away from the macro columns"
