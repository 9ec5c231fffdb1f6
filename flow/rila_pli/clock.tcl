# Top-level clock tree

source [file join [file dirname [info script]] setup.tcl]

# Report insertion, skew and slack at each corner
# A lane's registers are counted at its clock pin plus the insertion delay of its view.
proc report_corners {reports name} {
  global lane_insertion
  set registers [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set file $reports/$name.$corner.clock.rpt
    report_clock_latency -scenes $corner > $file
    report_clock_skew -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
    set top [dict values [dict get $registers $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set lanes {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pli_lane" *]] {
      if {[get_property $pin lib_pin_name] ne "clk"} continue
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no clk arrival at [get_full_name $pin]"
      }
      lappend lanes [expr {($early + $late) / 2}]
    }
    if {[llength $lanes] != 8} {
      error "clock: [llength $lanes] lane clock pins found, not 8"
    }
    set insertion [dict get $lane_insertion $corner]
    set lines [list \
      [format "top registers: %d, insertion %.1f to %.1f, mean %.1f" [llength $top] \
        [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean] \
      [format "lane clock pins: %d, %.1f to %.1f, lane registers at %.1f to %.1f" [llength $lanes] \
        [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes] \
        [expr {[tcl::mathfunc::min {*}$lanes] + $insertion}] [expr {[tcl::mathfunc::max {*}$lanes] + $insertion}]]]
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    foreach line $lines {
      puts "flow: $name $corner $line"
    }
    set slacks {}
    foreach side {max min} {
      lappend slacks [format %.1f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]] \
        [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    lassign $slacks setup_worst setup_total hold_worst hold_total
    puts "flow: $name $corner setup WNS $setup_worst TNS $setup_total, hold WNS $hold_worst TNS $hold_total"
  }
}

# Repair hold in the test modes, then both checks in the main mode
proc repair_test_modes {sdc main_mode parasitics} {
  global clock_wire_layer hold_margin setup_margin
  foreach test_mode {mbist shift capture} {
    read_constraints $sdc $test_mode
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -$parasitics
    repair_timing -hold -hold_margin $hold_margin
    puts "flow: hold repaired in mode $test_mode on $parasitics parasitics, worst [format %.1f [sta::worst_slack -min]]"
  }
  read_constraints $sdc $main_mode
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -$parasitics
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# Read the lane's insertion delay from its view
# The routed lane's views state its tree as the clk pin's clock tree path. The middle of the
# max_clock_tree_path rise table stands for the lane's registers in the reports below.
proc view_insertion {path} {
  set text [read [open $path]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> row]} {
    error "clock: no max_clock_tree_path in $path"
  }
  set values [split $row ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set lane_insertion {}
foreach corner {slow fast} {
  set view $lane_views/pli_lane_$corner.lib
  if {![file exists $view]} {
    error "clock: lane timing view $view is missing"
  }
  dict set lane_insertion $corner [view_insertion $view]
  puts "flow: lane view $view, insertion [dict get $lane_insertion $corner] ps"
}

# Read the placed top at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lane_views/pli_lane_$corner.lib
}
read_db $results/$block_name.placed.odb
read_constraints $sdc $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Build the clk and ring_clk trees
# Each lane's clk pin is a sink whose clock tree path is the lane's insertion delay, so the tree
# clocks the lanes' registers with the top's registers rather than their pins.
set clock_max_skew [flow_setting CTS_MAX_SKEW 30]
set clock_max_slew 60
# Build from BUFx12f and BUFx16f alone. With BUFx4 and BUFx8 in the list, the branches to the far
# lanes took BUFx4 stages of 65 ps and every register waited for them, which gave 442 ps of
# insertion at SS on the global routes instead of 421 and -34.8 ps of setup instead of +2.8.
set clock_buffers [flow_setting CTS_BUFFERS {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Count the port budgets from the tree
# read_constraints sources the platform's wire values, which price clock wires at 51 ohm/um
# again, so the clock layer follows every reading.
set ::clock_tree_built 1
read_constraints $sdc $mode
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners $reports cts_built

# Delay the ring clock to the core clock's insertion
# In shift and capture both clocks come from the tester in phase, and the ring node's words reach
# the clk registers of u_ring_regs. The ring node's own tree was about 240 ps shorter than the
# core's at SS, and the hold buffers that made up for it broke the crossings' bound of one core
# period in func by 18.6 ps. Buffers at the root of the ring tree take it to within one buffer
# of the core's, at both corners alike.
set ring_delay_buffer [flow_setting RING_DELAY_BUFFER BUFx4_ASAP7_75t_L]
set ring_delay_tolerance [flow_setting RING_DELAY_TOLERANCE 15]
set ring_stages 0
set ring_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
while {$ring_gap > $ring_delay_tolerance && $ring_stages < 40} {
  insert_buffer -buffer_cell $ring_delay_buffer -net [get_nets -of_objects [get_ports ring_clk]] \
    -buffer_name ring_clk_delay -net_name ring_clk_delay
  incr ring_stages
  estimate_parasitics -placement
  set ring_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
}
read_constraints $sdc $mode
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "flow: ring clock delayed by $ring_stages buffers, [format %.1f [mean_clock_arrival ring_clk $corner]] ps\
    against [format %.1f [mean_clock_arrival clk $corner]] ps for clk at $corner"
}

# Repair setup, then hold, with both corners loaded
set hold_margin [flow_setting HOLD_MARGIN 5]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair hold in the test modes
# The chains and the BIST inputs are timed only there. The SDC sets its own global mode, so the
# main mode is kept under another name.
set main_mode $mode
repair_test_modes $sdc $main_mode placement

# Legalize
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/cts.placement.rpt

# Report the tree
estimate_parasitics -placement
report_stage $reports cts
report_corners $reports cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.limits.rpt

# Checks
# qcmd_data bits 3 to 7 and 16 to 63 drive nothing in the netlist. With the port budgets counted
# from a register's clock pin, check_setup lists such inputs as unconstrained endpoints.
set open_inputs {qcmd_data\[*\]}
set faults 0
incr faults [check_constraints $reports cts $open_inputs]
incr faults [check_macros]
incr faults [check_supplies $reports cts]
write_stage $results $block_name.cts
if {$faults} {
  error "clock: $faults faults, see above"
}
puts "clock: checks passed"

# Route globally
# Without -allow_congestion the router stops on overflow.
global_route -congestion_iterations 50 -congestion_report_file $reports/grouted.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports grouted_before_repair

# Buffer the mode nets
# test_mode and mbist_en run unbuffered from their west-edge pins to all eight lanes, and on the
# routes their slew reaches 2.9 ns. Every other net is held while repair_design buffers them,
# because on the routes it would also buffer thousands of nets over the lanes (see below).
set mode_nets [get_nets {test_mode mbist_en}]
set_dont_touch [get_nets *]
unset_dont_touch $mode_nets
repair_design -case_ports
unset_dont_touch [get_nets *]
estimate_parasitics -global_routing

# Repair on the global routes
# repair_design is left out here. On the routes it also buffers nets over the lanes against
# crosstalk, which no limit asks for, and its 12,455 buffers overflowed the incremental route.
# Setup aims 10 ps over zero, since the incremental route after the repair took 5 to 8 ps back.
set setup_margin [flow_setting ROUTE_REPAIR_MARGIN 10]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_test_modes $sdc $main_mode global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Report the global route
estimate_parasitics -global_routing
report_stage $reports grouted
report_corners $reports grouted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grouted.limits.rpt
set hold_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
puts "flow: grouted $hold_buffers hold buffers, [llength [[ord::get_db_block] getInsts]] instances"
write_stage $results $block_name.grouted
