# Clock tree procedures of release 1.4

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

# A place for a clock buffer, kept clear of the core's edges and of the macros
# The lane's supply straps are fed where the top's straps cross them, and the rows below the first
# crossing and beside a macro are fed from one side. 1.4's first sign-off read its worst drop at a
# cluster of clock buffers on the core's bottom rows (0.692% on VDD) and at a leaf buffer on the
# first site of a row beside the skip table (0.682% on VSS), against 0.5%.
# With edges 0 only the macros are kept clear: the leaf buffers of the port registers stand near the
# core's edges, and moving them inward after the tree is built widened the port registers' spread
# from 8.34 to 9.89 ps at SS in a trial.
proc clear_place {x y {edges 1}} {
  global block clock_clearance clock_macro_boxes
  if {$clock_clearance <= 0} {
    return [list $x $y]
  }
  if {![info exists clock_macro_boxes]} {
    set clock_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set core [$block getCoreArea]
  if {$edges} {
    set x [expr {max([$core xMin] + $clock_clearance, min($x, [$core xMax] - $clock_clearance))}]
    set y [expr {max([$core yMin] + $clock_clearance, min($y, [$core yMax] - $clock_clearance))}]
  }
  foreach box $clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $clock_clearance}]
    set y0 [expr {$y0 - $clock_clearance}]
    set x1 [expr {$x1 + $clock_clearance}]
    set y1 [expr {$y1 + $clock_clearance}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    # Out by the nearest side that stays in the core
    set best {}
    foreach {side nx ny} [list left $x0 $y right $x1 $y bottom $x $y0 top $x $y1] {
      if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    if {$best ne {}} {
      lassign $best - x y
    }
  }
  list $x $y
}

# Move every placed clock buffer whose name matches to a clear place; returns how many moved
proc clear_clock_buffers {pattern {edges 1}} {
  global block
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lassign [clear_place $x $y $edges] nx ny
    if {$nx != $x || $ny != $y} {
      $inst setLocation $nx $ny
      incr moved
    }
  }
  return $moved
}

proc add_chain {net loads cells name} {
  set root [root_buffer]
  lassign [clear_place {*}[$root getLocation]] x y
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

# Chains of one cell, of two cells in either order, and of three alike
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

# Put in the chain of buffers that brings the pins' mean nearest the aims at both corners
proc fit_chain {label net loads pins targets name} {
  global chain_cells
  set options [chain_options $chain_cells]
  lassign [aim_misses $pins $targets] slow_miss fast_miss
  puts [format "flow: %s: as built %+.2f ps at SS and %+.2f ps at FF from the aim" $label $slow_miss $fast_miss]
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
  # A tap on the gates' trunk stands part of the way towards its gate, so that the taps fan out
  # from the trunk rather than pile up beside the root. At a fixed 12 um, 22 taps still stood
  # within 5 um of each other, since most gates lie the same way, and the VSS drop read 0.502%
  # at one of them.
  if {[info exists ::trunk_nets] && $feed in $::trunk_nets} {
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance > 0} {
      set step [expr {min($::tap_fan, $::tap_fan_share * $distance) / double($distance)}]
      set x [expr {round($x + $step * ($gate_x - $x))}]
      set y [expr {round($y + $step * ($gate_y - $y))}]
    }
  }
  lassign [clear_place $x $y] x y
  $tap setLocation $x $y
  $repeater setLocation {*}[clear_place [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]]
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

# Taps of other groups that a net feeds
proc feed_taps {net group} {
  set own [list [dict get $group tap] [dict get $group repeater]]
  set taps 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_tap_* [$inst getName]] && $inst ni $own} {
      incr taps
    }
  }
  return $taps
}

# A net of the tree feeds at most ::feed_tap_limit taps, unless the group has no other feed: the
# tree buffer that fed 13 taps read 0.518% of VDD drop at its own pins. The trunks feed taps alone,
# and are split apart instead (CTS_TRUNKS).
proc hang_group {group} {
  global tap_sizes feed_tap_limit
  set best {}
  set feeds [lmap feed [dict get $group feeds] {
    if {$feed_tap_limit > 0 && $feed ni $::trunk_nets && [feed_taps $feed $group] >= $feed_tap_limit} continue
    set feed
  }]
  if {![llength $feeds]} {
    set feeds [dict get $group feeds]
  }
  foreach feed $feeds {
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

# Nets of a gate's own tree, its output first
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

# Wire a register's clock pin to a net, directly or through one or two buffers of its own
proc wire_own {iterm net first second cell count place} {
  global db
  foreach buffer [list $first $second] {
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      [$buffer findITerm A] disconnect
    }
  }
  if {$count == 0} {
    move_pin $iterm $net
    return
  }
  foreach buffer [list $first $second] {
    $buffer swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
  }
  $first setLocation {*}[clear_place {*}$place]
  move_pin [$first findITerm A] $net
  if {$count == 1} {
    move_pin $iterm [[$first findITerm Y] getNet]
  } else {
    move_pin [$second findITerm A] [[$first findITerm Y] getNet]
    move_pin $iterm [[$second findITerm Y] getNet]
  }
}

# Put a register's clock pin on the net, directly or through one or two buffers of its own beside
# it or beside the net's driver, where it arrives nearest the given means at both corners.
# Returns the miss, the buffers kept, the net, a description and the gaps at SS and FF.
proc align_pin {pin nets means name} {
  global align_cells
  set iterm [sta::sta_to_db_pin $pin]
  set register_place [[$iterm getInst] getLocation]
  set first [new_clock_buffer ${name}_0 [lindex $align_cells 0]]
  set second [new_clock_buffer ${name}_1 [lindex $align_cells 0]]
  foreach buffer [list $first $second] {
    $buffer setLocation {*}$register_place
    $buffer setPlacementStatus PLACED
  }
  set best {}
  foreach net $nets {
    set options [list [list {} 0 $register_place]]
    foreach cell $align_cells {
      foreach place [list $register_place [[[$net getFirstOutput] getInst] getLocation]] {
        lappend options [list $cell 1 $place] [list $cell 2 $place]
      }
    }
    foreach option $options {
      lassign $option cell count place
      wire_own $iterm $net $first $second $cell $count $place
      estimate_parasitics -placement
      set gaps [lmap corner {slow fast} mean $means { expr {[clock_arrival $pin $corner] - $mean} }]
      set miss [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $cell $count $place $gaps]
      }
    }
  }
  lassign $best miss net cell count place gaps
  wire_own $iterm $net $first $second $cell $count $place
  set kept [lrange [list $first $second] 0 [expr {$count - 1}]]
  foreach buffer [lrange [list $first $second] $count end] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach buffer $kept {
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -placement
  list $miss $kept $net [expr {$count ? "through $count x $cell" : "directly"}] $gaps
}

# Widest spread of the port registers against the aims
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

