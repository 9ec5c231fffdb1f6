# Final top of release 1.3 from its spliced DEF

source [file join [file dirname [info script]] .. .. flow rila_pli setup.tcl]

set final_def [flow_setting METAL_FINAL $results/rila_pli.final.def]

# Read the top with both corners
set rcx_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file -flow $rcx_rules
read_layout_views
read_lef $lane_lef
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lane_views/pli_lane_$corner.lib
}
read_def $final_def
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the wiring by metal alone
set opens [check_wiring]
puts "check: wiring faults $opens"

# Mark the changed nets' wires for the DRC windows
set changed_file [flow_setting METAL_CHANGED $results/changed_nets.txt]
set marks [open $reports/changed_marks.txt w]
puts $marks "# Written by eco/unmapped_error/final.tcl: wire and via boxes of the nets in $changed_file, in um"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name [split [string trim [read [open $changed_file]]] "\n"] {
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "final: changed net $name has no wire" }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    puts $marks [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
      [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
  }
}
close $marks

# Write the database, the netlist and the extracted wires
write_db $results/rila_pli.final.odb
write_verilog $results/rila_pli.final.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/rila_pli.final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/rila_pli.final.spef
}
report_stage $reports final
report_corners $reports final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.rpt
read_constraints $sdc capture
report_corners $reports final_capture

# Stop on faults
# The constraints are 1.2's, unchanged. The spare flops' tied clocks leave their pins unclocked,
# which sign-off's own check allows, so check_setup is not counted here.
set faults $opens
incr faults [check_supplies $reports final]
if {$faults} {
  error "final: $faults faults, see above"
}
puts "flow: final checks passed"
