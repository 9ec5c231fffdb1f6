# Lane clock tree, release 1.4

set stage_dir [file dirname [info script]]
source [file join $stage_dir .. pli_lane setup.tcl]
source [file join $stage_dir ports.tcl]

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

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clean_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# What drives a net from above: {port NAME}, {gate INST} at the first clock gate, else {logic INST}
# Buffers and inverters are passed through.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [list port [[lindex $ports 0] getName]]
      }
      return [list logic {}]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [list gate $inst]
    }
    if {![is_buffer [$inst getMaster]]} {
      return [list logic $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock: more than 32 buffers above net [$net getName]"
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
# Register clock pins reached from a net through buffers, inverters and further gates
proc clock_sinks {net} {
  set pins {}
  set seen [dict create [$net getName] 1]
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set next {}
      if {[is_register [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set pins [clean_name $inst] [sta::db_to_sta_pin $iterm]
      } elseif {[is_buffer [$inst getMaster]]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      }
      if {$next ne {} && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend front $next
      }
    }
  }
  return $pins
}

set wrapper_gates {}
dict for {wrapper parts} $wrappers {
  foreach gate [concat [dict get $parts macro_gates] [dict get $parts capture_gates]] {
    dict set wrapper_gates [$gate getName] $wrapper
  }
}
# In the mode "taps" every gate is hung by hand. In the mode "tree" the tree builder places the
# register gates, and only the wrappers' gates are hung by hand.
set gate_mode [flow_setting CTS_GATES taps]
if {$gate_mode ni {taps tree}} {
  error "clock: CTS_GATES is $gate_mode, not taps or tree"
}
set top_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  if {$gate_mode eq "tree" && ![dict exists $wrapper_gates [$inst getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$gate_mode eq "taps" && $output ne "NULL" && [dict size [clock_sinks $output]]} {
    lappend gated_nets [$output getName]
  }
  set input [[$inst findITerm CLK] getNet]
  if {$input ne "NULL" && [lindex [clock_source $input] 0] eq "port"} {
    lappend top_gates $inst
  }
}
puts "flow: [llength $top_gates] clock gates to hang by hand ($gate_mode), [llength $gated_nets] gated nets built apart"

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

# Rising clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at [get_full_name $pin]: [string trim $text]"
  }
  expr {($early + $late) / 2.0}
}

# Mean and spread of a set of pins' arrival at one corner
proc port_arrival {pins corner} {
  set times [lmap {name pin} $pins { clock_arrival $pin $corner }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc report_port_arrival {label pins targets reference} {
  foreach corner {slow fast} {
    lassign [port_arrival $pins $corner] mean spread
    puts [format "flow: %s %s port registers mean %.2f ps (aim %.2f, 1.2 routed %.2f), spread %.2f ps (1.2 routed %.2f)" \
      $label $corner $mean [dict get $targets $corner] [dict get $reference $corner mean] $spread \
      [dict get $reference $corner spread]]
  }
}

# Aims of the placement estimate
# The estimate at this stage runs later and narrower than the routed lane. 1.0's port registers
# arrived at 193.74 and 119.20 ps here and at 184.96 and 114.57 ps after routing (SS and FF), so
# the mean aims at 1.2's routed mean plus that drift. The gated lane's taps and own buffers drift
# less: in a trial its port registers arrived at 196.50 and 124.07 ps here and at 193.33 and
# 122.85 ps after routing. The spread grew from 8.51 to 9.25 ps at SS and from 7.47 to 8.00 ps at
# FF in 1.0, by 1.0 ps at SS in the ungated rebuild of 1.4 and by 0.9 ps at FF in the gated trial,
# so the spread aims at 2 ps under 1.2's.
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

# Buffer a gate that cannot drive its pins within the clock slew limit
# The buffer is sized up until its pins see the limit.
proc load_slew {pins} {
  set worst 0
  foreach iterm $pins {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

proc buffer_gate {gate name location} {
  global clock_max_slew units db
  set net [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }]
  set worst [load_slew $pins]
  if {$worst <= $clock_max_slew} {
    puts "flow: [clean_name $gate] drives its pins at [format %.1f $worst] ps, no buffer"
    return
  }
  lassign $location x y
  set sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set buffer [insert_buffer -net [get_full_name [sta::db_net_to_sta $net]] -buffer_cell [lindex $sizes 0] \
    -buffer_name $name -net_name [string map {clkbuf clknet} $name] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  foreach size $sizes {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set buffered [load_slew $pins]
    if {$buffered <= $clock_max_slew} break
  }
  puts "flow: [clean_name $gate] drove its pins at [format %.1f $worst] ps, buffered by [clean_name $buffer]\
    ([string map {_ASAP7_75t_L {}} $size]) to [format %.1f $buffered] ps"
}

# Chains of buffers in front of a part of the tree
proc root_buffer {} {
  global clock_port
  set loads [[$clock_port getNet] getITerms]
  if {[llength $loads] != 1} {
    error "clock: the clock port feeds [llength $loads] pins, not one root buffer"
  }
  [lindex $loads 0] getInst
}

proc add_chain {net loads cells name} {
  set root [root_buffer]
  lassign [$root getLocation] x y
  set chain {}
  set driver_net $net
  foreach cell $cells {
    set buffer [new_clock_buffer ${name}_[llength $chain] $cell]
    move_pin [$buffer findITerm A] $driver_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver_net [[$buffer findITerm Y] getNet]
    lappend chain $buffer
  }
  foreach load $loads {
    move_pin $load $driver_net
  }
  return $chain
}

proc remove_chain {net loads chain} {
  foreach load $loads {
    move_pin $load $net
  }
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc aim_misses {pins targets} {
  set misses {}
  foreach corner {slow fast} {
    lassign [port_arrival $pins $corner] mean spread
    lappend misses [expr {$mean - [dict get $targets $corner]}]
  }
  return $misses
}

# Put in the chain of buffers that brings the pins' mean nearest the aims at both corners
# Chains of one cell, of two cells in either order, and of three alike are tried.
proc chain_options {cells} {
  set options {}
  foreach first $cells {
    lappend options [list $first] [list $first $first $first]
    foreach second $cells {
      lappend options [list $first $second]
    }
  }
  return $options
}

proc fit_chain {label net loads pins targets name} {
  global chain_cells
  set options [chain_options $chain_cells]
  lassign [aim_misses $pins $targets] slow_miss fast_miss
  set best [list [expr {max(abs($slow_miss), abs($fast_miss))}] {} $slow_miss $fast_miss]
  foreach cells $options {
    set chain [add_chain $net $loads $cells $name]
    estimate_parasitics -placement
    lassign [aim_misses $pins $targets] slow_miss fast_miss
    remove_chain $net $loads $chain
    set miss [expr {max(abs($slow_miss), abs($fast_miss))}]
    if {$miss < [lindex $best 0] - 0.05} {
      set best [list $miss $cells $slow_miss $fast_miss]
    }
  }
  lassign $best miss cells slow_miss fast_miss
  set chain [add_chain $net $loads $cells $name]
  estimate_parasitics -placement
  puts [format "flow: %s: %s, %+.2f ps at SS and %+.2f ps at FF from the aim" $label \
    [expr {[llength $cells] ? [join $cells { and }] : "no buffer"}] $slow_miss $fast_miss]
  return $chain
}

set chain_cells [flow_setting CTS_CHAIN_CELLS {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}]

# Hang each gate on the tree
# A gate takes its clock through a tap of its own: a buffer beside the driver of one of the nets
# above the leaf buffer nearest the gate, and for a far gate a second buffer halfway. Hung on those
# nets directly, the wires to the gates slowed whole branches and spread the port registers over
# 31 ps at SS in a trial, and taps halfway with their input wire on the net, over 36 ps. The net,
# the number of stages and their size are those that bring the gate's registers nearest the port
# registers' mean arrival at both corners, or its port registers where it has some, with the clock
# slew at the gate within the limit. Each gate is hung twice, the second time with every other
# gate in place. The macro gates and the capture gate of a wrapper share one tap, so that the
# macro is clocked with its capture registers.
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

# Every n-th pin of a set, at most count of them
proc sample_pins {pins count} {
  set step [expr {max(1, [dict size $pins] / $count)}]
  set sample {}
  set index 0
  dict for {name pin} $pins {
    if {$index % $step == 0} {
      dict set sample $name $pin
    }
    incr index
  }
  return $sample
}

proc new_clock_buffer {name cell} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Wire one choice: {feed stages size}
proc wire_tap {group choice} {
  global db
  lassign $choice feed stages size
  set tap [dict get $group tap]
  set repeater [dict get $group repeater]
  lassign [dict get $group place] gate_x gate_y
  move_pin [$tap findITerm A] $feed
  lassign [[[$feed getFirstOutput] getInst] getLocation] x y
  $tap setLocation $x $y
  $repeater setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
  foreach inst [list $tap $repeater] {
    $inst setPlacementStatus PLACED
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  }
  set tap_net [[$tap findITerm Y] getNet]
  if {$stages == 2} {
    move_pin [$repeater findITerm A] $tap_net
    set gate_net [[$repeater findITerm Y] getNet]
  } else {
    if {[[$repeater findITerm A] getNet] ne "NULL"} {
      [$repeater findITerm A] disconnect
    }
    set gate_net $tap_net
  }
  foreach gate [dict get $group gates] {
    move_pin [$gate findITerm CLK] $gate_net
  }
}

proc tap_miss {group} {
  global port_clock_pins clock_max_slew
  set slew [tcl::mathfunc::max {*}[lmap gate [dict get $group gates] {
    get_property [sta::db_to_sta_pin [$gate findITerm CLK]] slew_max
  }]]
  set miss 0
  set gaps {}
  foreach corner {slow fast} {
    set gap [expr {[lindex [port_arrival [dict get $group sample] $corner] 0] \
      - [lindex [port_arrival [dict get $group port_sample] $corner] 0]}]
    lappend gaps $gap
    set miss [expr {max($miss, abs($gap))}]
  }
  list [expr {$miss + ($slew > $clock_max_slew ? 1000 : 0)}] $gaps $slew
}

proc hang_group {group} {
  global tap_sizes
  set best {}
  foreach feed [dict get $group feeds] {
    foreach stages {1 2} {
      foreach size $tap_sizes {
        wire_tap $group [list $feed $stages $size]
        estimate_parasitics -placement
        set score [lindex [tap_miss $group] 0]
        if {$best eq {} || $score < [lindex $best 0]} {
          set best [list $score [list $feed $stages $size]]
        }
      }
    }
  }
  wire_tap $group [lindex $best 1]
  return [lindex $best 1]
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
# The taps may take their clock from near the root, ahead of a chain that delays the rest of the
# tree, so that wide gated groups far from the root can still arrive with the rest. The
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
  set trunk [new_clock_buffer clkbuf_gates BUFx24]
  move_pin [$trunk findITerm A] $main_net
  $trunk setLocation {*}[[root_buffer] getLocation]
  $trunk setPlacementStatus PLACED
  set trunk_net [[$trunk findITerm Y] getNet]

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
  lappend feeds $trunk_net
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
      if {$gate_mode eq "tree"} {
        set sum_x 0
        set sum_y 0
        foreach flop [dict get $captures $wrapper] {
          lassign [$flop getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set flops [llength [dict get $captures $wrapper]]
        buffer_gate $gate clkbuf_capture_$wrapper [list [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
      }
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

# Registers that no clock edge reaches in the constraints as read
proc unclocked_registers {} {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      incr count
    }
  }
  return $count
}

# Read one mode for repair
# In shift, scan_en is left free in the flow. Held at 1, it holds every clock gate's SE at 1, and
# the timer then passes no edge through the gates, so the gated registers would go untimed and
# unrepaired for hold, while sign-off times them.
proc read_mode {sdc mode} {
  global clock_wire_layer
  read_constraints $sdc $mode
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set count [unclocked_registers]
  if {$count} {
    error "clock: $count registers see no clock edge in mode $mode"
  }
}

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
proc gate_nets {gate} {
  set nets {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![is_buffer [[$iterm getInst] getMaster]]} continue
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend front $next
      }
    }
  }
  return $nets
}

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
# Put a register's clock pin on the net, directly or through a buffer of its own beside it or
# beside the net's driver, where it arrives nearest the given means at both corners. Returns the
# miss and the buffer, if any.
proc align_pin {pin nets means name} {
  global align_cells db
  set iterm [sta::sta_to_db_pin $pin]
  set own [$iterm getNet]
  set buffer [new_clock_buffer $name [lindex $align_cells 0]]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set register_place [[$iterm getInst] getLocation]
  set best {}
  foreach net $nets {
    set places [list $register_place [[[$net getFirstOutput] getInst] getLocation]]
    foreach option [concat [list [list {} $register_place]] [concat {*}[lmap cell $align_cells {
      lmap place $places { list $cell $place }
    }]]] {
      lassign $option cell place
      if {$cell eq {}} {
        if {[[$buffer findITerm A] getNet] ne "NULL"} {
          [$buffer findITerm A] disconnect
        }
        move_pin $iterm $net
      } else {
        $buffer swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
        $buffer setLocation {*}$place
        move_pin [$buffer findITerm A] $net
        move_pin $iterm [[$buffer findITerm Y] getNet]
      }
      estimate_parasitics -placement
      set gaps [lmap corner {slow fast} mean $means { expr {[clock_arrival $pin $corner] - $mean} }]
      set miss [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $cell $gaps $place]
      }
    }
  }
  lassign $best miss net cell gaps place
  $buffer setLocation {*}$place
  if {$cell eq {}} {
    set output [[$buffer findITerm Y] getNet]
    move_pin $iterm $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set buffer {}
  } else {
    $buffer swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
    move_pin [$buffer findITerm A] $net
    move_pin $iterm [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -placement
  list $miss $buffer $net $cell $gaps
}

set align_cells [flow_setting CTS_ALIGN_CELLS {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}]
set aligned 0
if {[dict size $gated_ports]} {
  set free_means [lmap corner {slow fast} { lindex [port_arrival $free_ports $corner] 0 }]
  dict for {name entry} $gated_ports {
    lassign $entry pin gate
    incr aligned
    lassign [align_pin $pin [gate_nets $gate] $free_means clkbuf_port_$aligned] miss buffer net cell gaps
    puts [format "flow: gated port register %s on %s%s, %+.1f and %+.1f ps from the ungated ones at SS and FF" \
      $name [$net getName] [expr {$cell eq {} ? "" : " through a $cell"}] {*}$gaps]
  }
}

# Balance the upper branches of the register tree
# The tree's own branches left the port registers of the north and south ends 4 to 5 ps apart in
# the gated lane. Each buffer of the top four levels of the register tree is tried in larger sizes,
# from the root down, and the size that gives the port registers the narrowest spread against the
# aims at both corners is kept. Only larger sizes are tried, since the root delay can add delay
# back but not take it away. Buffers of the chains and taps keep their size.
proc spread_score {} {
  global port_clock_pins spread_aims
  set score 0
  foreach corner {slow fast} {
    lassign [port_arrival $port_clock_pins $corner] mean spread
    set score [expr {max($score, $spread / [dict get $spread_aims $corner])}]
  }
  return $score
}

proc tree_buffers_below {inst depth} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {![is_buffer [$load getMaster]]} continue
    if {[regexp {^clkbuf_(main|root)} [$load getName]]} {
      lappend found {*}[tree_buffers_below $load $depth]
    } elseif {![regexp {^clkbuf_(tap|macro|capture|port|gates)} [$load getName]] && $depth > 0} {
      lappend found [list $depth $load] {*}[tree_buffers_below $load [expr {$depth - 1}]]
    }
  }
  return $found
}

set branch_sizes [flow_setting CTS_BRANCH_CELLS {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}]
set size_order [lmap size $branch_sizes { expr {"${size}_ASAP7_75t_L"} }]
set branches [lsort -integer -decreasing -index 0 [tree_buffers_below [root_buffer] 4]]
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

# Port registers outside the aims: {excess {{score name pin index} ...} times window}
proc spread_excess {pins aims} {
  set times {}
  set window {}
  foreach corner {slow fast} {
    set values [lmap {name pin} $pins { clock_arrival $pin $corner }]
    dict set times $corner $values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set window $corner [list $mean [expr {[dict get $aims $corner] / 2}]]
  }
  set excess 0
  set outside {}
  set index 0
  dict for {name pin} $pins {
    set score 0
    foreach corner {slow fast} {
      lassign [dict get $window $corner] mean half
      set score [expr {max($score, abs([lindex [dict get $times $corner] $index] - $mean) / $half)}]
    }
    if {$score > 1} {
      set excess [expr {$excess + $score - 1}]
      lappend outside [list $score $name $pin $index]
    }
    incr index
  }
  list $excess [lsort -real -decreasing -index 0 $outside] $times $window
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
  lassign [align_pin $pin $nets $means clkbuf_port_$aligned] miss buffer net cell gaps
  lassign [spread_excess $port_clock_pins $spread_aims] new_excess - - -
  if {$new_excess < $excess - 0.001} {
    set excess $new_excess
    incr kept
    set driver [[$own getFirstOutput] getInst]
    if {[string match clkbuf_port_* [$driver getName]] && [llength [$own getITerms]] == 1} {
      $driver setDoNotTouch 0
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $own
    }
    continue
  }
  if {$buffer ne {}} {
    set output [[$buffer findITerm Y] getNet]
    move_pin $iterm $own
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } else {
    move_pin $iterm $own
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
detailed_placement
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
