# Lane clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the placed lane at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$block_name.placed.odb
read_constraints $sdc $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Price clock wires on M5
# setRC.tcl, which read_constraints sources, prices them at 51 ohm/um against 19 on M5, so this
# follows every reading of the constraints.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# Find the capture registers of each wrapper
set block [ord::get_db_block]
set captures {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^.]+)\.rdata_q\[[0-9]+\]} $name -> wrapper]} {
    dict lappend captures $wrapper $inst
  }
}

# Detach the macros' clock pins
# Left on the root net, the three pins get a macro tree of their own, clocked well ahead of the
# capture registers. They go back on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_pins $iterm
  $iterm disconnect
}
puts "flow: [llength $macro_pins] macro clock pins detached"

# Build the register tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew [flow_setting CTS_MAX_SKEW 30]
set clock_max_slew 60
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Hang each macro on the register tree
# A macro's clock pins get a buffer of their own beside the pins, fed from the net that feeds the
# nearest leaf of its capture registers, so the macro is clocked with them. Hung on the leaf net
# itself, the two 25 fF pins and 30 um of wire took the pin slew to 139 ps at SS.
set units [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach iterm $macro_pins {
  dict lappend macro_clock_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_clock_pins {
  set wrapper [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  lassign [[lindex $iterms 0] getAvgXY] -> pin_x pin_y
  set best {}
  foreach flop [dict get $captures $wrapper] {
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq {}} {
    error "clock: no clock leaf found for [$inst getName]"
  }
  set feed [[[lindex $best 1] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$wrapper]
  set net [odb::dbNet_create $block clknet_macro_$wrapper]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x + round(2 * $macro_halo * $units)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "flow: [$inst getName] clocked by clkbuf_macro_$wrapper from [$feed getName], beside [[lindex $best 1] getName]"
}

# Count the port budgets from the tree
set ::clock_tree_built 1
read_constraints $sdc $mode
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners $reports cts_built

# Hold the BIST muxes at the macro inputs
hold_macro_input_drivers

# Repair setup, then hold, with both corners loaded
# 5 ps of hold margin covers the 4 to 6 ps that flat timing across the top loses inside a block.
set setup_margin [flow_setting SETUP_MARGIN 0]
set hold_margin [flow_setting HOLD_MARGIN 5]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair hold in the test modes
# mbist turns the macro inputs to the BIST bus and shift times the chains, and neither path is
# timed in func.
set main_mode $mode
foreach test_mode {mbist shift capture} {
  read_constraints $sdc $test_mode
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  puts "flow: hold repaired in mode $test_mode, worst [format %.1f [sta::worst_slack -min]]"
}

# Repair func again after the test modes' buffers
# The SDC sets its own global mode, so the main mode is kept under another name.
read_constraints $sdc $main_mode
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and connect the new cells' supplies
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/cts.placement.rpt

# Report timing, tree and limits
estimate_parasitics -placement
report_stage $reports cts
report_corners $reports cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.limits.rpt

# Stop on unconstrained endpoints, illegal macros and open supplies
set faults 0
incr faults [check_constraints $reports cts]
incr faults [check_macros]
incr faults [check_supplies $reports cts]

write_stage $results $block_name.cts
write_verilog $results/$block_name.cts.v
if {$faults} {
  error "clock: $faults faults, see above"
}
puts "flow: clock tree checks passed"
