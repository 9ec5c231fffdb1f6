# Wire boxes of the nets that 1.5's ECO laid, for counting the DRC windows that draw them

source [file join [file dirname [info script]] .. .. flow rila_pli setup.tcl]

set nets_file [flow_setting MARKS_NETS $reports/r15.rerouted.txt]
set marks_file [flow_setting MARKS_OUT $reports/r15_marks.txt]

read_db $results/rila_pli.final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# One line a wire or via shape: the kind is the net's name
set marks [open $marks_file w]
puts $marks "# Written by eco/stray_fill/marks.tcl: wire and via boxes of the nets in $nets_file on the final top, in um"
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set count 0
set boxes 0
foreach name [split [string trim [read [open $nets_file]]] "\n"] {
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "marks: net $name is not in the final top" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "marks: net $name has no wire" }
  incr count
  $iterator begin $wire
  while {[$iterator next $shape]} {
    puts $marks [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
      [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
    incr boxes
  }
}
close $marks
puts "flow: marks of $count nets, $boxes boxes, in $marks_file"
