# Leakage of the spare cells

set level [expr {[info exists ::env(SPARES_LEVEL)] ? $::env(SPARES_LEVEL) : "pli_lane"}]
source [file join [file dirname [info script]] .. .. flow $level setup.tcl]
set database [flow_setting SPARES_DATABASE $results/$block_name.routed.odb]

# Read the level at each corner in a session of its own
# Leakage needs no activity, so the cells are read without wires or constraints.
set corner [flow_setting LEAKAGE_CORNER typical]
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {$level eq "rila_pli"} {
  read_liberty $lane_views/pli_lane_$corner.lib
}
read_db $database

# Sum the leakage column of the instance report
proc leakage_of {cells} {
  with_output_to_variable text {report_power -instances $cells -digits 6}
  set total 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      set total [expr {$total + [lindex $line 2]}]
      incr rows
    }
  }
  if {$rows != [llength $cells]} {
    error "leakage: read $rows rows for [llength $cells] cells"
  }
  return $total
}
set spares [get_cells -quiet spare_*]
set all [get_cells *]
set spare_leakage [leakage_of $spares]
set level_leakage [leakage_of $all]
puts [format "leakage: %s at %s: %d spare cells leak %.3f uW of the level's %.3f uW (%.2f%%)" $block_name $corner \
  [llength $spares] [expr {$spare_leakage * 1e6}] [expr {$level_leakage * 1e6}] [expr {100 * $spare_leakage / $level_leakage}]]
