# Boxes of the cells and nets that the ECO added or rerouted

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/rila_pli_eco1"}]
set start_def [expr {[info exists ::env(ECO_START_DEF)] ? $::env(ECO_START_DEF) : "build/rila_pli/rila_pli.final.def"}]
set out [expr {[info exists ::env(ECO_MARKS)] ? $::env(ECO_MARKS) : "$results/reports/eco1.marks.txt"}]

# Read the start's cell names from its DEF
set start {}
set in_components 0
set file [open $start_def]
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start $name 1
  }
}
close $file
if {![dict size $start]} {
  error "marks: no components in $start_def"
}

read_db $results/rila_pli.final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set marks [open $out w]
puts $marks "# Written by eco/queries_done/marks.tcl: cells not in $start_def, and the pin boxes of rerouted nets"

# Mark every cell that the start lacks, fill aside
set cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  puts $marks [format "cell %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  incr cells
}

# Mark the span of each net that the change rerouted
set nets 0
set list [open $results/reports/eco1.rerouted.txt]
foreach name [split [read $list] \n] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} continue
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 < $x0} continue
  puts $marks [format "net %.3f %.3f %.3f %.3f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
  incr nets
}
close $list
close $marks
puts "marks: $cells new cells and $nets rerouted nets in $out"
