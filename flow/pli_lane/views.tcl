# Lane abstract views of one corner

source [file join [file dirname [info script]] setup.tcl]

set corner [flow_setting VIEW_CORNER slow]
set views [flow_setting VIEWS_DIR $results/views]
file mkdir $views

# Read the routed lane at this corner alone
# With several corners loaded, every view gets the slow clock-to-output.
read_timing_views $corner
read_db $results/$block_name.routed.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
read_spef $results/$block_name.routed.spef

# Write the timing model
# The clock is propagated, so each clocked arc counts from the clk pin through the lane's tree,
# and the view states that tree as the clock tree path that the top balances against.
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $views/${block_name}_$corner.lib
puts "views: wrote $views/${block_name}_$corner.lib"

# Write the abstract once
# Its supply pins are whole straps here; the Makefile cuts them to the top's landings.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.abstract.lef
  puts "views: wrote $views/$block_name.abstract.lef"
}
