# Lane placement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan
read_timing_views slow
read_db $results/floorplan.odb
read_constraints $sdc $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# First global placement
global_placement -timing_driven -density $place_density

# Stitch the chains by location
stitch_scan_chains $scan_chains $scan_longest $scan_band

# Buffer the ports and repair slew and load
# scan_en is held by case analysis in every mode and still fans out to every flop, so its
# net is repaired too (-case_ports).
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Legalize and connect the new cells' supplies
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/placed.placement.rpt

# Report timing and limits
estimate_parasitics -placement
report_stage $reports placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed.limits.rpt

# Stop on unconstrained endpoints, illegal macros and open supplies
set faults 0
incr faults [check_constraints $reports placed]
incr faults [check_macros]
incr faults [check_supplies $reports placed]

write_stage $results $block_name.placed
write_verilog $results/$block_name.placed.v
if {$faults} {
  error "place: $faults faults, see above"
}
puts "place: checks passed"
