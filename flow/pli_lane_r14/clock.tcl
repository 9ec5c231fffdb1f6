# Lane clock tree, release 1.4

set stage_dir [file dirname [info script]]
source [file join $stage_dir .. pli_lane setup.tcl]
source [file join $stage_dir ports.tcl]
source [file join $stage_dir tree.tcl]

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
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_units [expr {round($row_height * $units)}]
set clock_port [$block findBTerm clk]
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew [flow_setting CTS_MAX_SKEW 30]
set clock_max_slew 60
# Clock buffers stay this far from the core's edges and the macros (um), and a tap on the gates'
# trunk stands this share of the way towards its gate, and at most so far (um). Fanning is off:
# in three trials (12 um; half the way up to 40 um; a quarter up to 20 um) the routed spread of the
# port registers came out wider than 1.2's at one corner or both. Three trunks, at most four taps on
# a net of the tree and room beside each tap (CTS_TRUNKS, CTS_FEED_TAPS, CTS_TAP_PADDING) met the
# spread and the drop.
set clock_clearance [expr {round([flow_setting CTS_EDGE_CLEARANCE 5.0] * $units)}]
set tap_fan_share [flow_setting CTS_TAP_FAN_SHARE 0]
set tap_fan [expr {round([flow_setting CTS_TAP_FAN 40.0] * $units)}]
# A net of the tree feeds at most this many taps of other groups where the group has another feed
set feed_tap_limit [flow_setting CTS_FEED_TAPS 4]

# Read 1.2's arrival at the port registers
set reference {}
foreach path [flow_setting ARRIVAL_REFERENCE ""] {
  if {![file readable $path]} {
    error "clock: no reference figures $path"
  }
  set channel [open $path]
  set figures {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(corner|mean|spread)\s+(\S+)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $channel
  foreach key {corner mean spread} {
    if {![dict exists $figures $key]} {
      error "clock: $path gives no $key"
    }
  }
  dict set reference [dict get $figures corner] $figures
}
foreach corner {slow fast} {
  if {![dict exists $reference $corner]} {
    error "clock: no reference arrival at corner $corner, see ARRIVAL_REFERENCE"
  }
}

# Find the capture registers of each wrapper
set captures {}
foreach inst [$block getInsts] {
  if {[regexp {^([^.]+)\.rdata_q\[[0-9]+\]} [clean_name $inst] -> wrapper]} {
    dict lappend captures $wrapper $inst
  }
}

# Find each macro's clock pins, and the gates in front of them and of its capture registers
set wrappers {}
foreach wrapper $capture_wrappers {
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    error "clock: no macro $wrapper.u_macro"
  }
  if {![dict exists $captures $wrapper]} {
    error "clock: no capture registers $wrapper.rdata_q"
  }
  set clock_pins {}
  set macro_gates {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    lassign [clock_source [$iterm getNet]] kind source
    if {$kind eq "port" && $source eq "clk"} {
      lappend clock_pins $iterm
    } elseif {$kind eq "gate"} {
      lappend clock_pins $iterm
      dict set macro_gates [$source getName] $source
    }
  }
  if {![llength $clock_pins]} {
    error "clock: no clock pin of $wrapper.u_macro reaches the clock port"
  }
  set capture_gates {}
  foreach flop [dict get $captures $wrapper] {
    lassign [clock_source [[$flop findITerm CLK] getNet]] kind source
    if {$kind eq "gate"} {
      dict set capture_gates [$source getName] $source
    } elseif {$kind ne "port"} {
      error "clock: [clean_name $flop] is clocked through [$source getName], no buffer or clock gate"
    }
  }
  dict set wrappers $wrapper [dict create macro $macro clock_pins $clock_pins \
    macro_gates [dict values $macro_gates] capture_gates [dict values $capture_gates]]
  puts "flow: $wrapper: [llength $clock_pins] macro clock pins behind [dict size $macro_gates] gates,\
    [llength [dict get $captures $wrapper]] capture registers behind [dict size $capture_gates] gates"
}

# Place the wrapper's gates beside its read pins
# The gates stand in a column just outside the halo, from the end of the read pins nearest the
# macro's clock pins, so that the macro's clock and its capture registers' clock part at one point
# and the wire up to the clock pins is short. From the middle of the skip table's read pins, 32 um
# away, even a BUFx24 after the gate left 63 ps of slew at its clock pin.
set halo_units [expr {round($macro_halo * $units)}]
set moved 0
dict for {wrapper parts} $wrappers {
  set gates [concat [dict get $parts macro_gates] [dict get $parts capture_gates]]
  if {![llength $gates]} continue
  set macro [dict get $parts macro]
  set low {}
  set high {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [centre $iterm] - y
    if {$low eq {} || $y < $low} { set low $y }
    if {$high eq {} || $y > $high} { set high $y }
  }
  set x [expr {[[$macro getBBox] xMax] + $halo_units}]
  lassign [centre [lindex [dict get $parts clock_pins] 0]] - clock_y
  if {$clock_y > $high} {
    set y [expr {$high / $row_units * $row_units - ([llength $gates] - 1) * $row_units}]
  } else {
    set y [expr {($low + $row_units - 1) / $row_units * $row_units}]
  }
  foreach gate $gates {
    lassign [clock_source [[$gate findITerm CLK] getNet]] kind source
    if {$kind ne "port"} {
      error "clock: [clean_name $gate] is clocked from below another gate or logic, not from the tree"
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr y $row_units
    incr moved
  }
  puts "flow: [llength $gates] gates of $wrapper beside its read pins"
}

# Find every clock gate fed from the tree, and the registers behind each
set wrapper_gates {}
dict for {wrapper parts} $wrappers {
  foreach gate [concat [dict get $parts macro_gates] [dict get $parts capture_gates]] {
    dict set wrapper_gates [$gate getName] $wrapper
  }
}
set top_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [dict size [clock_sinks $output]]} {
    lappend gated_nets [$output getName]
  }
  set input [[$inst findITerm CLK] getNet]
  if {$input ne "NULL" && [lindex [clock_source $input] 0] eq "port"} {
    lappend top_gates $inst
  }
}
puts "flow: [llength $top_gates] clock gates to hang by hand, [llength $gated_nets] gated nets built apart"

# Take the gates and the ungated macros' clock pins off the tree while it is built
# The tree is built on the clock port's net and on each gated net apart, and each gate is then
# hung on the tree where its registers arrive with the rest. Left on the tree, a capture gate was
# fed at the leaf level and the gates of wide register groups high up, and the tree builder held
# every other register back to the gated ones, by 22 to 32 ps at SS in trials. An ungated macro
# clock pin left on the root net gets a tree of its own, clocked well ahead of the capture
# registers.
foreach gate $top_gates {
  [$gate findITerm CLK] disconnect
}
set detached 0
dict for {wrapper parts} $wrappers {
  if {[llength [dict get $parts macro_gates]] || [llength [dict get $parts capture_gates]]} continue
  foreach iterm [dict get $parts clock_pins] {
    $iterm disconnect
    incr detached
  }
}
puts "flow: [llength $top_gates] gates and $detached macro clock pins detached"

# Legalize the moved gates
if {$moved} {
  detailed_placement
}

# Build the register tree, and the trees behind the gates
set tree_options [list -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew]
if {[llength $gated_nets]} {
  lappend tree_options -clk_nets [concat [list [[$clock_port getNet] getName]] $gated_nets]
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
puts "flow: [clear_clock_buffers clkbuf_* 0] tree buffers moved clear of the macros"
lassign [clear_place {*}[[root_buffer] getLocation]] root_x root_y
[root_buffer] setLocation $root_x $root_y

# Clock pins of the port registers
set port_flops [port_registers $block clk]
set port_clock_pins {}
foreach kind {input output} {
  dict for {name inst} [dict get $port_flops $kind] {
    dict set port_clock_pins [clean_name $inst] [sta::db_to_sta_pin [$inst findITerm CLK]]
  }
}
puts "flow: [dict size [dict get $port_flops input]] input and [dict size [dict get $port_flops output]] output\
  port registers"
if {![dict size [dict get $port_flops input]] || ![dict size [dict get $port_flops output]]} {
  error "clock: no port registers of one kind found"
}

# Aims of the placement estimate
# The estimate at this stage runs later and narrower than the routed lane. 1.0's port registers
# arrived at 193.74 and 119.20 ps here and at 184.96 and 114.57 ps after routing (SS and FF), so
# the mean aims at 1.2's routed mean plus that drift. The gated lane aims with the drift of a trial
# of it, 196.50 and 124.07 ps here against 193.33 and 122.85 ps routed. With 1.0's drift its routed
# mean came out 5.6 ps late at SS. The spread grew from 8.51 to 9.25 ps at SS and from 7.47 to
# 8.00 ps at FF in 1.0, and by up to 1.0 ps in the rebuilds of 1.4, so the spread aims at 2 ps
# under 1.2's.
set drift [flow_setting CTS_ARRIVAL_DRIFT [expr {[llength $top_gates] ? {slow 3.2 fast 1.2} : {slow 8.8 fast 4.6}}]]
set spread_margin [flow_setting CTS_SPREAD_MARGIN 2.0]
set targets {}
set spread_aims {}
foreach corner {slow fast} {
  dict set targets $corner [expr {[dict get $reference $corner mean] + [dict get $drift $corner]}]
  dict set spread_aims $corner [expr {[dict get $reference $corner spread] - $spread_margin}]
}

# Hang each ungated macro on its capture registers' branch
# The macro gets a buffer of its own beside its pins, fed from the net that feeds the leaf buffer
# of its capture registers nearest its clock pin, as in 1.0. Hung on the leaf net itself, the two
# 25 fF pins and 30 um of wire took the pin slew to 139 ps at SS.
dict for {wrapper parts} $wrappers {
  if {[llength [dict get $parts macro_gates]] || [llength [dict get $parts capture_gates]]} continue
  lassign [centre [lindex [dict get $parts clock_pins] 0]] pin_x pin_y
  set best {}
  foreach flop [dict get $captures $wrapper] {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock: [clean_name $flop] has no clock tree above it"
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$driver getInst]]
    }
  }
  set leaf [lindex $best 1]
  set feed [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clkbuf_macro_$wrapper]
  set net [odb::dbNet_create $block clknet_macro_$wrapper]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $parts clock_pins] {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x + 2 * $halo_units}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "flow: $wrapper.u_macro clocked by clkbuf_macro_$wrapper from [$feed getName], beside [clean_name $leaf]"
}

set chain_cells [flow_setting CTS_CHAIN_CELLS {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}]

# Hang each gate on the tree
# A gate takes its clock through a tap of its own: a buffer beside the driver of one of the nets
# above the leaf buffer nearest the gate, or of the gates' trunk beside the root, and for a far
# gate a second buffer halfway. Hung on those nets directly, the wires to the gates slowed whole
# branches and spread the port registers over 31 ps at SS in a trial, and taps halfway with their
# input wire on the net, over 36 ps. The net, the number of stages and their size are those that
# bring the gate's registers nearest the port registers' mean arrival at both corners, or its port
# registers where it has some, with the clock slew at the gate within the limit. Each gate is hung
# twice, the second time with every other gate in place. The macro gates and the capture gate of
# a wrapper share one tap, so that the macro is clocked with its capture registers.
set leaf_drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
  if {[lindex [clock_source [$iterm getNet]] 0] ne "port"} continue
  dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
}
if {[llength $top_gates] && ![dict size $leaf_drivers]} {
  error "clock: no leaf buffer of the tree to hang the gates on"
}

set tap_sizes [flow_setting CTS_TAP_CELLS {BUFx4 BUFx8 BUFx12f BUFx24}]
set port_sample [sample_pins $port_clock_pins 120]
set groups {}
dict for {wrapper parts} $wrappers {
  set gates [concat [dict get $parts macro_gates] [dict get $parts capture_gates]]
  if {[llength $gates]} {
    dict set groups "gates of $wrapper" [dict create gates $gates wrapper $wrapper]
  }
}
foreach gate $top_gates {
  if {![dict exists $wrapper_gates [$gate getName]]} {
    dict set groups "gate [clean_name $gate]" [dict create gates [list $gate]]
  }
}

# Delay the register tree behind the root for the gates
# The taps may take their clock from a trunk beside the root, ahead of a chain that delays the rest
# of the tree, so that wide gated groups far from the root can still arrive with the rest. The
# chain aims a few ps ahead of the aim, which the root delay closes at the end. It is fitted on the
# ungated port registers here and on all of them after the first round of hanging.
set ::clock_tree_built 1
if {[dict size $groups]} {
  set main_net [[[root_buffer] findITerm Y] getNet]
  set main_loads [lmap iterm [$main_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }]
  set free_ports [dict filter $port_clock_pins script {name pin} {
    expr {[lindex [clock_source [[sta::sta_to_db_pin $pin] getNet]] 0] eq "port"}
  }]
  estimate_parasitics -placement
  set headroom [flow_setting CTS_ROOT_HEADROOM 4]
  set early_targets [dict map {corner aim} $targets { expr {$aim - $headroom} }]
  set main_chain [fit_chain "register tree delay on [dict size $free_ports] ungated port registers" \
    $main_net $main_loads $free_ports $early_targets clkbuf_main]

  # Feed the taps from a trunk of their own
  # Hung on the root buffer's net itself, the taps slowed the whole tree by some 35 ps at SS, more
  # than the chain could give back.
  # The trunk is split into buffers that stand apart beside the root, each feeding the taps of every
  # so many groups in turn: one BUFx24 for all taps read 0.621% of VSS drop at its own pins.
  set trunk_count [flow_setting CTS_TRUNKS 3]
  set trunk_step [expr {round([flow_setting CTS_TRUNK_STEP 5.0] * $units)}]
  lassign [clear_place {*}[[root_buffer] getLocation]] trunk_x trunk_y
  set trunk_nets {}
  for {set index 0} {$index < $trunk_count} {incr index} {
    set trunk [new_clock_buffer [expr {$index ? "clkbuf_gates_$index" : "clkbuf_gates"}] BUFx24]
    move_pin [$trunk findITerm A] $main_net
    set offset [expr {round(($index - ($trunk_count - 1) / 2.0) * $trunk_step)}]
    $trunk setLocation {*}[clear_place [expr {$trunk_x + $offset}] $trunk_y]
    $trunk setPlacementStatus PLACED
    lappend trunk_nets [[$trunk findITerm Y] getNet]
  }
  set trunk_net [lindex $trunk_nets 0]
}

# Prepare each group: its place, sinks, buffers and the nets above its leaf
set count 0
foreach label [dict keys $groups] {
  set group [dict get $groups $label]
  set gates [dict get $group gates]
  lassign [[lindex $gates 0] getLocation] gate_x gate_y
  set best {}
  dict for {name leaf} $leaf_drivers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set feeds {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne $main_net} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_main_* [$driver getName]]} {
      lappend feeds $net
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend feeds [lindex $trunk_nets [expr {$count % [llength $trunk_nets]}]]
  incr count
  set tap [new_clock_buffer clkbuf_tap_$count [lindex $tap_sizes 0]]
  set repeater [new_clock_buffer clkbuf_tap_${count}_far [lindex $tap_sizes 0]]
  dict set group tap $tap
  dict set group repeater $repeater
  dict set group place [list $gate_x $gate_y]
  dict set group feeds $feeds
  dict set group leaf $leaf
  wire_tap $group [list [lindex $feeds 0] 1 [lindex $tap_sizes 0]]
  dict set groups $label $group
}
estimate_parasitics -placement

# Buffer the gates that cannot drive their pins, and find each group's registers
foreach label [dict keys $groups] {
  set group [dict get $groups $label]
  set gates [dict get $group gates]
  lassign [dict get $group place] gate_x gate_y
  set sinks {}
  if {[dict exists $group wrapper]} {
    set wrapper [dict get $group wrapper]
    set parts [dict get $wrappers $wrapper]
    foreach gate [dict get $parts macro_gates] {
      buffer_gate $gate clkbuf_macro_$wrapper [list $gate_x [expr {$gate_y + [llength $gates] * $row_units}]]
    }
    foreach gate [dict get $parts capture_gates] {
      set sinks [dict merge $sinks [clock_sinks [[$gate findITerm GCLK] getNet]]]
    }
    if {![dict size $sinks]} {
      foreach flop [dict get $captures $wrapper] {
        dict set sinks [clean_name $flop] [sta::db_to_sta_pin [$flop findITerm CLK]]
      }
    }
  } else {
    set sinks [clock_sinks [[[lindex $gates 0] findITerm GCLK] getNet]]
    if {![dict size $sinks]} {
      error "clock: $label clocks no register"
    }
  }
  set own_ports [dict filter $sinks script {name pin} { dict exists $port_clock_pins $name }]
  dict set group registers [dict size $sinks]
  dict set group ports [dict size $own_ports]
  dict set group sample [expr {[dict size $own_ports] ? $own_ports : [sample_pins $sinks 40]}]
  dict set group port_sample $port_sample
  dict set groups $label $group
}

# Hang the groups, twice, and fit the tree's delay again between the rounds
foreach round {1 2} {
  if {![dict size $groups]} break
  foreach label [dict keys $groups] {
    dict set groups $label choice [hang_group [dict get $groups $label]]
  }
  if {$round == 1} {
    remove_chain $main_net $main_loads $main_chain
    estimate_parasitics -placement
    set main_chain [fit_chain "register tree delay on every port register" \
      $main_net $main_loads $port_clock_pins $early_targets clkbuf_main]
  }
}
estimate_parasitics -placement

# Take out the unused second stages and report each group
foreach label [dict keys $groups] {
  set group [dict get $groups $label]
  lassign [dict get $group choice] feed stages size
  if {$stages == 1} {
    set repeater [dict get $group repeater]
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  lassign [tap_miss $group] score gaps slew
  puts [format "flow: %s (%d registers, %d at ports) clocked by %s, %d x %s from %s, %+.1f and %+.1f ps from the port registers at SS and FF, %.1f ps slew at the gate" \
    $label [dict get $group registers] [dict get $group ports] [[dict get $group tap] getName] $stages $size \
    [$feed getName] {*}$gaps $slew]
}

# Keep the tree as it now stands
# The repairs that follow, and those of the route, would otherwise resize its buffers.
set held 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    if {![is_buffer [$inst getMaster]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  }
  $inst setDoNotTouch 1
  incr held
}
puts "flow: $held clock buffers and gates held"

# Count the port budgets from the tree
read_constraints $sdc $mode
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners $reports cts_built
report_port_arrival cts_built $port_clock_pins $targets $reference

# Hold the BIST muxes at the macro inputs
hold_macro_input_drivers

# Repair setup, then hold, with both corners loaded
# 5 ps of hold margin covers the 4 to 6 ps that flat timing across the top loses inside a block.
set setup_margin [flow_setting SETUP_MARGIN 0]
set hold_margin [flow_setting HOLD_MARGIN 5]
set main_mode $mode
read_mode $sdc $main_mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair hold in the test modes, then func again, twice
# The second func repair keeps every buffer. Free to remove them, it took out the hold buffers of
# the scan_en paths to the SE pins, which func holds constant and so does not time.
for {set round 1} {$round <= 2} {incr round} {
  foreach test_mode {mbist shift capture} {
    read_mode $sdc $test_mode
    repair_timing -hold -hold_margin $hold_margin
    puts "flow: hold repaired in mode $test_mode, worst [format %.1f [sta::worst_slack -min]]"
  }
  read_mode $sdc $main_mode
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
}

# Align the gated port registers
# A port register behind a gate arrives with its gate's registers, and those of wide groups far
# from the root came out up to 30 ps later than the rest at SS. Each such register is tried on every
# net of its gate's tree, the gate's own output among them, directly and through a buffer of its
# own beside it, and is left where it arrives nearest the ungated port registers' mean at both
# corners.
set free_ports {}
set gated_ports {}
dict for {name pin} $port_clock_pins {
  lassign [clock_source [[sta::sta_to_db_pin $pin] getNet]] kind source
  if {$kind eq "gate"} {
    dict set gated_ports $name [list $pin $source]
  } else {
    dict set free_ports $name $pin
  }
}

set align_cells [flow_setting CTS_ALIGN_CELLS {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}]
set aligned 0
if {[dict size $gated_ports]} {
  set free_means [lmap corner {slow fast} { lindex [port_arrival $free_ports $corner] 0 }]
  dict for {name entry} $gated_ports {
    lassign $entry pin gate
    incr aligned
    lassign [align_pin $pin [gate_nets $gate] $free_means clkbuf_port_$aligned] miss buffers net how gaps
    puts [format "flow: gated port register %s on %s %s, %+.1f and %+.1f ps from the ungated ones at SS and FF" \
      $name [$net getName] $how {*}$gaps]
  }
}

# Balance the upper branches of the register tree
# The tree's own branches left the port registers of the north and south ends 4 to 5 ps apart in
# the gated lane. Each buffer of the top four levels of the register tree is tried in larger sizes,
# from the root down, and the size that gives the port registers the narrowest spread against the
# aims at both corners is kept. Only larger sizes are tried, since the root delay can add delay
# back but not take it away. Buffers of the chains and taps keep their size. The ungated lane keeps
# the tree as built, where the step widened the routed spread from 5.83 to 7.51 ps at SS.
set branch_sizes [flow_setting CTS_BRANCH_CELLS {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}]
set size_order [lmap size $branch_sizes { expr {"${size}_ASAP7_75t_L"} }]
set branches {}
if {[llength $top_gates]} {
  set branches [lsort -integer -decreasing -index 0 [tree_buffers_below [root_buffer] 4]]
}
set score [spread_score]
set start_score $score
set resized 0
foreach entry $branches {
  set buffer [lindex $entry 1]
  set own [[$buffer getMaster] getName]
  set best [list $score $own]
  $buffer setDoNotTouch 0
  foreach cell [lrange $size_order [expr {[lsearch $size_order $own] + 1}] end] {
    $buffer swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set trial [spread_score]
    if {$trial < [lindex $best 0] - 0.005} {
      set best [list $trial $cell]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 1]]
  $buffer setDoNotTouch 1
  if {[lindex $best 1] ne $own} {
    incr resized
  }
  set score [lindex $best 0]
}
estimate_parasitics -placement
puts [format "flow: %d of %d upper tree buffers resized, port spread from %.2f to %.2f of the aims" \
  $resized [llength $branches] $start_score $score]
report_port_arrival cts_balanced $port_clock_pins $targets $reference

# Narrow the port registers' spread
# The registers at the ends of the spread move, a few a round, each to a clock net within reach
# whose driver makes it arrive nearer the mean at both corners. A net behind a clock gate, the
# gate's own output among them, takes only registers of the same gate, and no net that clocks a
# macro or a gate takes one. A round that leaves more time outside the aims than before is taken
# back and tried again with half the moves, down to one.
set leaf_reach [expr {round([flow_setting CTS_LEAF_REACH 30] * $units)}]
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^clkbuf_(tap|port)} [[$driver getInst] getName]]} continue
  if {![is_buffer [[$driver getInst] getMaster]] && ![is_clock_gate [$driver getInst]]} continue
  dict set leaves [$net getName] [list $net $driver [clock_source $net]]
}
foreach iterm [concat {*}[lmap {wrapper parts} $wrappers { dict get $parts clock_pins }]] {
  dict unset leaves [[$iterm getNet] getName]
}

set moves_per_round [flow_setting CTS_SPREAD_MOVES 8]
set moved_pins 0
lassign [spread_excess $port_clock_pins $spread_aims] excess outside times window
for {set round 1} {$round <= 24 && [llength $outside]} {incr round} {
  set driver_times {}
  dict for {net_name leaf} $leaves {
    set output [sta::db_to_sta_pin [lindex $leaf 1]]
    dict set driver_times $net_name [list [clock_arrival $output slow] [clock_arrival $output fast]]
  }
  set taken {}
  set moves {}
  foreach entry $outside {
    if {[llength $moves] >= $moves_per_round} break
    lassign $entry score name pin index
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $leaves [$net getName]]} continue
    set source [lindex [dict get $leaves [$net getName]] 2]
    lassign [dict get $driver_times [$net getName]] own_slow own_fast
    set wire_slow [expr {[lindex [dict get $times slow] $index] - $own_slow}]
    set wire_fast [expr {[lindex [dict get $times fast] $index] - $own_fast}]
    lassign [centre [$iterm getInst]] x y
    set best [list [expr {$score - 0.2}] {}]
    dict for {net_name leaf} $leaves {
      lassign $leaf candidate driver candidate_source
      if {$candidate eq $net || $candidate_source ne $source || [dict exists $taken $net_name]} continue
      lassign [centre [$driver getInst]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_reach} continue
      lassign [dict get $driver_times $net_name] driver_slow driver_fast
      set predicted 0
      foreach corner {slow fast} value [list [expr {$driver_slow + $wire_slow}] [expr {$driver_fast + $wire_fast}]] {
        lassign [dict get $window $corner] mean half
        set predicted [expr {max($predicted, abs($value - $mean) / $half)}]
      }
      if {$predicted < [lindex $best 0]} {
        set best [list $predicted $candidate]
      }
    }
    if {[lindex $best 1] eq {}} continue
    dict set taken [[lindex $best 1] getName] 1
    lappend moves [list $iterm $net]
    move_pin $iterm [lindex $best 1]
  }
  if {![llength $moves]} break
  estimate_parasitics -placement
  lassign [spread_excess $port_clock_pins $spread_aims] new_excess new_outside new_times new_window
  if {$new_excess >= $excess} {
    foreach move $moves {
      move_pin {*}$move
    }
    estimate_parasitics -placement
    puts "flow: spread round $round: [llength $moves] moves taken back, [format %.2f $new_excess] against [format %.2f $excess]"
    if {[llength $moves] == 1} break
    set moves_per_round [expr {max(1, [llength $moves] / 2)}]
    continue
  }
  puts "flow: spread round $round: [llength $moves] moved, [llength $new_outside] port registers outside the aims"
  incr moved_pins [llength $moves]
  lassign [list $new_excess $new_outside $new_times $new_window] excess outside times window
}
puts "flow: $moved_pins port register clock pins moved to other leaf nets"

# Align the port registers still outside the aims
# Each, the farthest first, is tried on its own net and the one above it, or for a gated register
# on the nets of its gate's tree, directly and through a buffer of its own, against the mean of
# every port register. A change that leaves more time outside the aims over all port registers is
# taken back.
lassign [spread_excess $port_clock_pins $spread_aims] excess outside times window
set kept 0
foreach entry $outside {
  lassign $entry score name pin index
  set iterm [sta::sta_to_db_pin $pin]
  set own [$iterm getNet]
  lassign [clock_source $own] kind source
  if {$kind eq "gate"} {
    set nets [gate_nets $source]
  } else {
    set driver [[$own getFirstOutput] getInst]
    set nets [list $own]
    if {[is_buffer [$driver getMaster]] && ![regexp {^clkbuf_(main|root|tap|gates)} [$driver getName]]} {
      set parent [[$driver findITerm A] getNet]
      if {[lindex [clock_source $parent] 0] eq "port" && [$parent getFirstOutput] ne "NULL"} {
        lappend nets $parent
      }
    }
  }
  set means [lmap corner {slow fast} { lindex [dict get $window $corner] 0 }]
  incr aligned
  lassign [align_pin $pin $nets $means clkbuf_port_$aligned] miss buffers net how gaps
  lassign [spread_excess $port_clock_pins $spread_aims] new_excess - - -
  if {$new_excess < $excess - 0.001} {
    set excess $new_excess
    incr kept
    while {[llength [$own getITerms]] == 1 && [string match clkbuf_port_* [[[$own getFirstOutput] getInst] getName]]} {
      set driver [[$own getFirstOutput] getInst]
      set above [[$driver findITerm A] getNet]
      $driver setDoNotTouch 0
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $own
      set own $above
    }
    continue
  }
  move_pin $iterm $own
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
}
puts "flow: $kept of [llength $outside] port registers outside the aims moved or given a buffer of their own"
report_port_arrival cts_aligned $port_clock_pins $targets $reference

# Set the root delay
# The root buffer's size and a chain after it shift every register alike, so the repairs above
# stand. Each choice is tried on the placement estimate, and the one nearest the aim at both
# corners is kept. A root buffer of another size changes the clock port's load by some tenths of
# a fF, which the log names.
set root [root_buffer]
set root_cell [[$root getMaster] getName]
set root_net [[$root findITerm Y] getNet]
set root_loads [lmap iterm [$root_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set iterm
}]
set root_chain {}
if {[flow_setting CTS_ROOT_DELAY 1]} {
  foreach inst [concat [list $root] [lmap iterm $root_loads { $iterm getInst }]] {
    $inst setDoNotTouch 0
  }
  lassign [aim_misses $port_clock_pins $targets] slow_miss fast_miss
  puts [format "flow: root delay: as built %+.2f ps at SS and %+.2f ps at FF from the aim" $slow_miss $fast_miss]
  set best [list [expr {max(abs($slow_miss), abs($fast_miss))}] $root_cell {} $slow_miss $fast_miss]
  foreach size [flow_setting CTS_ROOT_CELLS {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}] {
    $root swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    foreach cells [concat [list {}] [lmap cell $chain_cells { list $cell }] [lmap cell $chain_cells { list $cell $cell }]] {
      set chain [add_chain $root_net $root_loads $cells clkbuf_root]
      estimate_parasitics -placement
      lassign [aim_misses $port_clock_pins $targets] slow_miss fast_miss
      remove_chain $root_net $root_loads $chain
      set miss [expr {max(abs($slow_miss), abs($fast_miss))}]
      if {$miss < [lindex $best 0] - 0.05} {
        set best [list $miss ${size}_ASAP7_75t_L $cells $slow_miss $fast_miss]
      }
    }
  }
  lassign $best miss root_cell cells slow_miss fast_miss
  $root swapMaster [$db findMaster $root_cell]
  set root_chain [add_chain $root_net $root_loads $cells clkbuf_root]
  estimate_parasitics -placement
  puts [format "flow: root delay: root buffer %s, %s after it, %+.2f ps at SS and %+.2f ps at FF from the aim" \
    $root_cell [expr {[llength $cells] ? [join $cells { and }] : "no buffer"}] $slow_miss $fast_miss]
}
foreach inst [concat [list $root] $root_chain [lmap iterm $root_loads { $iterm getInst }]] {
  $inst setDoNotTouch 1
}

# Repair again after the moved clock pins and the root delay
# The moves shift a few registers by some ps. Setup repair keeps the tree and every buffer here.
foreach test_mode {mbist shift capture} {
  read_mode $sdc $test_mode
  repair_timing -hold -hold_margin $hold_margin
}
read_mode $sdc $main_mode
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Legalize and connect the new cells' supplies
# The taps and the gates' trunk may be legalized with room beside them, so that a cluster of them
# beside the trunk spreads over more rows and sites of the supply grid.
# A BUFx24 gets more room than the smaller taps: with 8 sites for every tap, the drop read 0.669% on
# VSS at the trunk, a BUFx24 beside a BUFx24 tap, and at most 0.43% at any other tap.
set tap_padding [flow_setting CTS_TAP_PADDING 8]
set wide_padding [flow_setting CTS_WIDE_TAP_PADDING 20]
set padded {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_tap_* [$inst getName]] && ![string match clkbuf_gates* [$inst getName]]} continue
  set sites [expr {[string match BUFx24_* [[$inst getMaster] getName]] ? $wide_padding : $tap_padding}]
  if {$sites > 0} {
    dict lappend padded $sites [$inst getName]
  }
}
dict for {sites names} $padded {
  set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  puts "flow: [llength $names] taps legalized with $sites sites on each side"
}
detailed_placement
dict for {sites names} $padded {
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
}
global_connect
check_placement -verbose -report_file_name $reports/cts.placement.rpt

# Report timing, tree and limits
estimate_parasitics -placement
report_stage $reports cts
report_corners $reports cts
report_port_arrival cts $port_clock_pins $targets $reference
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.limits.rpt

# Report the clock slew at the gates and the macros
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set in_slew [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] slew_max]
  set out_slew 0
  set sinks 0
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set out_slew [expr {max($out_slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      incr sinks
    }
  }
  puts [format "flow: gate %s slew %.1f ps at CLK, %.1f ps at the worst of %d pins it drives" \
    [clean_name $inst] $in_slew $out_slew $sinks]
}
dict for {wrapper parts} $wrappers {
  foreach iterm [dict get $parts clock_pins] {
    puts [format "flow: macro clock pin %s/%s slew %.1f ps" $wrapper.u_macro [[$iterm getMTerm] getName] \
      [get_property [sta::db_to_sta_pin $iterm] slew_max]]
  }
}

# Report every mode at both corners
# Shift is timed with scan_en free, as it was repaired.
foreach report_mode {func mbist shift capture} {
  read_mode $sdc $report_mode
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "flow: cts mode %s %s setup WNS %.1f, hold WNS %.1f" $report_mode $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
read_mode $sdc $main_mode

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
