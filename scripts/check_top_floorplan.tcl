# Top floorplan check

source [file join [file dirname [info script]] .. flow rila_pli setup.tcl]

set layout [flow_setting TOP_LAYOUT $results/$block_name.placed.def]
set channel_limit 12.0
set aspect_target 3.6
set aspect_tolerance 0.2
set landing_limit 20.0
set top_signal_layer M7
set power_layers {M8 M9}
set edge_rules {
  north spine {qcmd_* res_*}
  south spine {clk rst_n}
  south any   {fill_* breq_*}
  west  any   {ring_clk ring_rst_n ring_in* ring_out* test_mode scan_en mbist_en scan_in* scan_out*}
}

set faults 0
proc fault {text} {
  global faults
  puts "check_top_floorplan: FAIL $text"
  incr faults
}
proc pass {text} {
  puts "check_top_floorplan: ok   $text"
}

# Read the layout
puts "check_top_floorplan: reading $layout with $lane_lef"
foreach file [list $layout $lane_lef] {
  if {![file exists $file]} {
    puts "check_top_floorplan: FAIL $file is missing"
    exit 1
  }
}
read_layout_views
read_lef $lane_lef
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  global units
  expr {$value / double($units)}
}
set die [$block getDieArea]

# Find the lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set index [lane_index [$inst getName]]
    if {$index eq ""} {
      fault "lane instance [$inst getName] has no lane number in its name"
      continue
    }
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] < 6 || [dict size $lanes] > 8} {
  fault "[dict size $lanes] lanes, expected 6 to 8"
}
set order [lsort -integer [dict keys $lanes]]

# Check one row, west to east, east half mirrored
set row_bottom ""
set previous ""
set by_x [lsort -integer -index 0 [lmap index $order {list [[[dict get $lanes $index] getBBox] xMin] $index}]]
if {[lmap entry $by_x {lindex $entry 1}] ne $order} {
  fault "lanes from west to east are [lmap entry $by_x {lindex $entry 1}], expected $order"
} else {
  pass "lanes $order from west to east"
}
foreach index $order {
  set inst [dict get $lanes $index]
  set box [$inst getBBox]
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
  } elseif {[$box yMin] != $row_bottom} {
    fault "[$inst getName] stands at y [um [$box yMin]], off the row at [um $row_bottom]"
  }
  set expected [expr {$index in $east_lanes ? $east_orientation : $west_orientation}]
  if {[$inst getOrient] ne $expected} {
    fault "[$inst getName] is [$inst getOrient], expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# Measure the channels and the spine
set spine_left ""
set spine_right ""
for {set position 1} {$position < [llength $by_x]} {incr position} {
  set west [dict get $lanes [lindex $by_x [expr {$position - 1}] 1]]
  set east [dict get $lanes [lindex $by_x $position 1]]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[lindex $by_x [expr {$position - 1}] 1] == [lindex $west_lanes end] && [lindex $by_x $position 1] == [lindex $east_lanes 0]} {
    set spine_left [[$west getBBox] xMax]
    set spine_right [[$east getBBox] xMin]
    puts "check_top_floorplan: spine between [$west getName] and [$east getName] is [format %.3f $gap] um wide"
    continue
  }
  if {$gap <= 0 || $gap > $channel_limit} {
    fault "channel between [$west getName] and [$east getName] is [format %.3f $gap] um, limit $channel_limit"
  } else {
    pass "channel between [$west getName] and [$east getName] is [format %.3f $gap] um"
  }
}
if {$spine_left eq ""} {
  fault "no spine between lanes [lindex $west_lanes end] and [lindex $east_lanes 0]"
}

# Check the aspect ratio
set aspect [expr {double([$die dx]) / [$die dy]}]
set text "strip [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um, aspect [format %.2f $aspect]"
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fault "$text, target $aspect_target +- $aspect_tolerance"
} else {
  pass $text
}

# Check that rows stay off the lanes
set lane_boxes [lmap index $order {[dict get $lanes $index] getBBox}]
set covered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach lane_box $lane_boxes {
    if {[$box xMin] < [$lane_box xMax] && [$lane_box xMin] < [$box xMax] &&
        [$box yMin] < [$lane_box yMax] && [$lane_box yMin] < [$box yMax]} {
      incr covered
    }
  }
}
if {$covered} {
  fault "$covered rows run over lanes"
} else {
  pass "[llength [$block getRows]] rows, none over a lane"
}

# Check the pin edges and layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set counts {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {edge span patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $span]
        break
      }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    fault "port $name has no stated edge"
    continue
  }
  lassign $rule edge span
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fault "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fault "port $name is on [$layer getName], above $top_signal_layer"
      }
      set distances [list \
        west [expr {[$shape xMin] - [$die xMin]}] east [expr {[$die xMax] - [$shape xMax]}] \
        south [expr {[$shape yMin] - [$die yMin]}] north [expr {[$die yMax] - [$shape yMax]}]]
      set found [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      dict incr counts $found
      if {$found ne $edge} {
        fault "port $name is on the $found edge, expected $edge"
      } elseif {$span eq "spine" && $spine_left ne "" &&
                ([$shape xMin] < $spine_left || [$shape xMax] > $spine_right)} {
        fault "port $name at x [format %.3f [um [$shape xMin]]] is not over the spine"
      }
    }
  }
}
if {[dict get $counts east]} {
  fault "[dict get $counts east] pins on the east edge"
}
puts "check_top_floorplan: pins by edge: $counts"

# Check the routing layers
# The flow's settings name the layers. A layout with signal wires is checked as well.
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set upper [lindex [split $range -] end]
  if {[[$tech findLayer $upper] getRoutingLevel] > $top_level} {
    fault "flow routes $kind nets up to $upper, above $top_signal_layer"
  } else {
    pass "flow routes $kind nets on $range"
  }
}
set wired 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr wired
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {[$layer getRoutingLevel] > $top_level} {
        fault "net [$net getName] has wire on [$layer getName]"
        break
      }
    }
  }
}
puts "check_top_floorplan: $wired signal nets carry wires"

# Check the supply layers
set lane_layer ""
set lane_cell [[ord::get_db] findMaster $lane_master]
foreach mterm [$lane_cell getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set lane_layer [[$box getTechLayer] getName]
    }
  }
}
set landings {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fault "no special net $net_name"
    continue
  }
  set before $faults
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq $lane_layer} {
          dict lappend landings $net_name [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        }
        continue
      }
      # Skip the via stacks' own metal patches
      if {[$sbox getWireShapeType] eq "DRCFILL"} continue
      dict set layers [[$sbox getTechLayer] getName] 1
    }
  }
  foreach layer $power_layers {
    if {![dict exists $layers $layer]} {
      fault "$net_name has no straps on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$layer ni $power_layers && $level > [[$tech findLayer $lane_layer] getRoutingLevel]} {
      fault "$net_name has supply wires on $layer, a signal layer"
    }
  }
  if {$faults == $before} {
    pass "$net_name straps and rails on [lsort [dict keys $layers]]"
  }
}

# Measure the landing pitch on every lane strap
foreach index $order {
  set inst [dict get $lanes $index]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set before $faults
  set worst 0.0
  set straps 0
  foreach mterm [$lane_cell getMTerms] {
    set net_name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set iterm [$inst findITerm $net_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      fault "[$inst getName]/$net_name is not on net $net_name"
      continue
    }
    set points [expr {[dict exists $landings $net_name] ? [dict get $landings $net_name] : {}}]
    # Gather the pin shapes by strap
    # The abstract gives a lane's supply pins as pads at the landings, so the shapes of one strap
    # share their x extent, and the strap's ends are taken at the lane's outline.
    set columns {}
    foreach mpin [$mterm getMPins] {
      foreach strap [$mpin getGeometry] {
        if {$mirrored} {
          set left [expr {[$box xMax] - [$strap xMax]}]
          set right [expr {[$box xMax] - [$strap xMin]}]
        } else {
          set left [expr {[$box xMin] + [$strap xMin]}]
          set right [expr {[$box xMin] + [$strap xMax]}]
        }
        dict set columns [list $left $right] 1
      }
    }
    foreach column [dict keys $columns] {
      lassign $column left right
      incr straps
      set heights [list [$box yMin] [$box yMax]]
      foreach point $points {
        lassign $point x y
        if {$x >= $left && $x <= $right && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend heights $y
        }
      }
      set heights [lsort -integer $heights]
      if {[llength $heights] < 4} {
        fault "[$inst getName] $net_name strap at x [format %.3f [um $left]] has [expr {[llength $heights] - 2}] landings"
        continue
      }
      for {set position 1} {$position < [llength $heights]} {incr position} {
        set gap [um [expr {[lindex $heights $position] - [lindex $heights [expr {$position - 1}]]}]]
        set worst [expr {max($worst, $gap)}]
      }
    }
  }
  if {$worst > $landing_limit} {
    fault "[$inst getName] landings on its $lane_layer straps up to [format %.2f $worst] um apart, limit $landing_limit"
  } elseif {$faults == $before} {
    pass "[$inst getName] $straps straps, landings at most [format %.2f $worst] um apart"
  }
}

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
if {$open} {
  fault "$open supply pins are not on a supply net of their kind"
} else {
  pass "every supply pin connected"
}

if {$faults} {
  puts "check_top_floorplan: $faults faults in $layout"
  exit 1
}
puts "check_top_floorplan: passed on $layout"
exit 0
