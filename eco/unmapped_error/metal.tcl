# Metal-only change on 1.2's final top

source [file join [file dirname [info script]] .. .. flow rila_pli setup.tcl]

set start_def [flow_setting METAL_START build/rila_pli_r12/rila_pli.final.def]
set patch_file [flow_setting METAL_PATCH [file join [file dirname [info script]] patch.tcl]]
set route_bottom [flow_setting METAL_BOTTOM M2]
set route_top [flow_setting METAL_TOP M7]
set stage [flow_setting METAL_STAGE route]

# Read the start from its DEF
# The router's held nets are made from this session's shapes, and a session from the database
# does not take special wires over signal nets.
read_layout_views
read_lef $lane_lef
read_def $start_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $patch_file
puts "flow: metal stage $stage on $start_def with $route_bottom to $route_top"

# Note every net's pins before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# Find or make a net of the change
proc patch_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "flow: new net $name"
  }
  return $net
}

# Wire the spares
# A spare leaves its island's tie on every pin that the patch names. Pins that it does not name
# stay tied.
set used {}
foreach {name pins} $patch_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal: no spare $name" }
  if {![string match spare_* $name]} { error "metal: $name is not a spare" }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $name has no pin $pin" }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} { error "metal: output $name/$pin already drives [$old getName]" }
    } elseif {$old eq "NULL" || ![string match spare_*_tied_* [$old getName]]} {
      error "metal: input $name/$pin is not on its island's tie"
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect [patch_net $net_name]
  }
  lappend used $name
}

# Move each sink to its new driver
foreach {name pin net_name} $patch_sinks {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal: no sink $name" }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "metal: sink net $net_name is not made by a gate of the patch" }
  puts "flow: $name/$pin leaves [[$iterm getNet] getName] for $net_name"
  $iterm disconnect
  $iterm connect $net
}

# Find the changed nets
# A net is changed when its pins differ, and the patch may add nets that it reroutes whole.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $patch_reroute {
  if {[$block findNet $name] eq "NULL"} { error "metal: no net $name to reroute" }
  if {$name ni $changed} { lappend changed $name }
}
set changed [lsort $changed]
puts "flow: [llength $used] spares used, [llength $changed] changed nets: $changed"

# Take the changed nets' old wiring off, noting its length
set old_length {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isSpecial]} { error "metal: changed net $name is a special net" }
  set wire [$net getWire]
  dict set old_length $name 0
  if {$wire ne "NULL"} {
    dict set old_length $name [$wire getLength]
    odb::dbWire_destroy $wire
  }
}

# Report how far each new pin lies from the net's nearest other pin
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set channel [open $reports/metal_$stage.pins.txt w]
puts $channel "# net, new pin, nearest other pin, Manhattan distance in um between the cells' centres"
foreach name $changed {
  set net [$block findNet $name]
  set old_pins [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $old_pins} continue
    lassign [pin_centre $iterm] x y
    set nearest ""
    set distance -1
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [pin_centre $other] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set nearest "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    puts $channel [format "%s %s %s %.2f" $name $pin $nearest [expr {$distance / double($dbu)}]]
  }
}
close $channel
write_def $results/rila_pli.patched.def
set channel [open $results/changed_nets.txt w]
puts $channel "# Generated by eco/unmapped_error/metal.tcl: nets whose wiring the metal-only change lays anew"
foreach name $changed { puts $channel $name }
close $channel
set channel [open $results/used_spares_patch.txt w]
puts $channel "# Generated by eco/unmapped_error/metal.tcl: spares that the patch wires in"
foreach name $used { puts $channel $name }
close $channel
puts "flow: wrote $results/rila_pli.patched.def"

# Hold every other net
# Each routed net becomes a special net with its own shapes as special wires, so the router
# keeps off them and cannot move them.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "metal: net [$net getName] has a via that is not the technology's" }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "flow: held $held nets as $shapes special shapes"

# Route the changed nets alone
set_routing_layers -signal $route_bottom-$route_top
global_route -verbose
detailed_route -output_drc $reports/metal_$stage.drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -verbose 1
if {![file exists $reports/metal_$stage.drc.rpt]} {
  error "metal: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/metal_$stage.drc.rpt]]]
puts "check: router violations $violations on the changed nets"

# Report each changed net's wire by layer, with its length before and after
set channel [open $reports/metal_$stage.wires.txt w]
puts $channel "# net, wire length in um before and after, shapes by layer and via"

foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set layers {}
  set length 0
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        dict incr layers [[$shape getTechVia] getName]
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  puts $channel [format "%s %.2f %.2f %s" $name [expr {[dict get $old_length $name] / double($dbu)}] \
    [expr {$length / double($dbu)}] $layers]
}
close $channel
write_def $results/rila_pli.metal_$stage.def
puts "flow: wrote $results/rila_pli.metal_$stage.def"
