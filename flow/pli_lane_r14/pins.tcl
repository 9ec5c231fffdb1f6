# Lane pins from a reference layout

source [file join [file dirname [info script]] .. pli_lane setup.tcl]

# Read the floorplan
read_db $results/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the reference's signal pins
# The top's layout wires every lane to these shapes, so each pin takes its reference shape exactly
# instead of the place that the pin placer found for this netlist.
set reference $::env(PIN_REFERENCE)
set handle [open $reference]
set text [read $handle]
close $handle
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
  error "pins: no PINS section in $reference"
}
set shapes {}
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
  if {[string match "*+ SPECIAL*" $entry]} continue
  if {![regexp {^\s*- (\S+) } [string trimleft $entry "\n"] -> name]} {
    error "pins: unparsed pin entry in $reference: [string range $entry 0 80]"
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
    error "pins: pin $name has no single layer shape in $reference"
  }
  if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N } $entry -> status x y]} {
    error "pins: pin $name is not placed north in $reference"
  }
  dict set shapes [string map {\\ {}} $name] [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
puts "pins: [dict size $shapes] signal pins in $reference"

# Move each signal pin onto its reference shape
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "pins: pin $name is not in $reference"
  }
  lassign [dict get $shapes $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pins: pin $name has [llength $bpins] shapes groups"
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box xMin] != $x1 || [$box yMin] != $y1 || [$box xMax] != $x2 || [$box yMax] != $y2
      || [[$box getTechLayer] getName] ne $layer_name} {
    incr moved
  }
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  dict unset shapes $name
}
if {[dict size $shapes]} {
  error "pins: [dict size $shapes] reference pins are not on the lane: [dict keys $shapes]"
}
puts "pins: $moved signal pins moved to their reference shapes"

write_stage $results floorplan
