# Scan insertion on the database

# Swap plain flops for their scan twins
# The kit's scan flop SDFHxN has the pins of DFFHQNxN (CLK, D, QN) plus SE and SI, so each flop is
# rebuilt under its own name on the same nets. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Net of a port, made if the port has none
proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Net of an output pin, made if the pin drives nothing
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order flops in a serpentine over bands of rows
# Each band is band_height tall and is walked west to east and east to west in turn.
proc scan_serpentine {insts band_height} {
  set block [ord::get_db_block]
  set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  return [lmap entry $flops {lindex $entry 2}]
}

# Chain flops one after another from a net, and return the last output
proc scan_link {block previous flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst QN]
  }
  return $previous
}

# Move a scan output from its tie cell to the end of its chain
proc scan_connect_output {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port scan_out\[$chain\]"
  }
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    scan_drop_tie $tie_net
  }
  $bterm connect $net
}

# Stitch chains by location
# Flops are ordered in a serpentine over bands of rows and cut into equal runs, so each chain
# keeps to one part of the block. The scan outputs lose their tie cells.
proc stitch_scan_chains {chains longest band_height} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  set flops [scan_serpentine $insts $band_height]
  set count [llength $flops]
  if {$count == 0} {
    error "stitch_scan_chains: no scan flops"
  }
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $longest} {
    error "stitch_scan_chains: $count flops need chains of $length, over $longest"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    set previous [scan_link $block $previous [lrange $flops $first $last]]
    scan_connect_output $block $chain $previous
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
  }
  return $count
}

# Find the scan flops of one clock by the timer
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitch two-clock chains by location
# The flops of first_clock open chain 0 from its scan input, and a lockup latch on first_clock
# passes their last bit to the other flops. The latch is open while first_clock is low, so it
# holds the bit across the rising edge at which both clocks shift. The rest is cut as in
# stitch_scan_chains. A chain that would end on a flop matching no_end_patterns (a
# synchronizer's first stage) ends on its neighbour instead.
proc stitch_scan_chains_lockup {chains longest band_height first_clock latch_master no_end_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set head [scan_serpentine [scan_flops_of_clock $first_clock] $band_height]
  set others {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $head} {
      lappend others $inst
    }
  }
  set others [scan_serpentine $others $band_height]
  set head_count [llength $head]
  set count [expr {$head_count + [llength $others]}]
  if {$head_count == 0} {
    error "stitch_scan_chains_lockup: no scan flops on $first_clock"
  }
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $longest} {
    error "stitch_scan_chains_lockup: $count flops need chains of $length, over $longest"
  }
  if {$head_count > $count / $chains} {
    error "stitch_scan_chains_lockup: $head_count flops on $first_clock do not fit in chain 0"
  }

  # Cut the chains
  set runs {}
  set taken 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
    if {$chain == 0} {
      set size [expr {$size - $head_count}]
    }
    lappend runs [lrange $others $taken [expr {$taken + $size - 1}]]
    incr taken $size
  }

  # Keep synchronizer first stages off the chain ends
  for {set chain 0} {$chain < $chains} {incr chain} {
    set run [lindex $runs $chain]
    set last [expr {[llength $run] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set name [string map {\\ {}} [[lindex $run $index] getName]]
      set held 0
      foreach pattern $no_end_patterns {
        if {[string match $pattern $name]} {
          set held 1
        }
      }
      if {!$held} break
    }
    if {$index < 0} {
      error "stitch_scan_chains_lockup: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set end [lindex $run $last]
      lset run $last [lindex $run $index]
      lset run $index $end
      lset runs $chain $run
      puts "scan: chain $chain ends on [[lindex $run $last] getName] rather than [$end getName]"
    }
  }

  # Open chain 0 with the first clock's flops and the lockup latch
  set master [$db findMaster $latch_master]
  if {$master eq "NULL"} {
    error "stitch_scan_chains_lockup: no $latch_master"
  }
  set previous [scan_port_net $block "scan_in\[0\]"]
  set previous [scan_link $block $previous $head]
  set last_head [lindex $head end]
  set latch [odb::dbInst_create $block $master scan_lockup_0]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last_head findITerm CLK] getNet]
  set previous [scan_output_net $block $latch Q]
  $latch setLocation {*}[$last_head getLocation]
  $latch setPlacementStatus PLACED
  puts "scan: chain 0 opens with $head_count flops on $first_clock and lockup latch [$latch getName]"

  # Stitch the chains
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain > 0} {
      set previous [scan_port_net $block "scan_in\[$chain\]"]
    }
    set run [lindex $runs $chain]
    set previous [scan_link $block $previous $run]
    scan_connect_output $block $chain $previous
    set size [expr {[llength $run] + ($chain == 0 ? $head_count : 0)}]
    puts "scan: chain $chain holds $size flops, ending on [[lindex $run end] getName]"
  }
  return $count
}

# Buffer the scan enable as a tree
# Loads are gathered in square tiles and split into even groups of at most fanout, one buffer a
# group at its centre, level by level until the port drives no more than fanout buffers. Each
# level's tiles are four times as wide as the last. Block pins stay on the port's net.
# The timer holds scan_en constant in every mode, so the slew repair does not see these nets.
proc buffer_scan_enable {port master_name fanout tile_size} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "buffer_scan_enable: no $master_name"
  }
  set root [scan_port_net $block $port]

  # Take out the buffers that timing-driven placement left on the net
  set loads {}
  set blocks {}
  set removed {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend removed $inst
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        error "buffer_scan_enable: $port passes inverter [$inst getName]"
      } elseif {[[$inst getMaster] isBlock]} {
        lappend blocks $iterm
      } else {
        dict set loads $inst $iterm
      }
    }
  }
  foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm [concat $blocks [dict values $loads]] {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  puts "scan: $port had [llength $removed] buffers from placement, removed"
  set level 0
  set count 0
  while {[dict size $loads] > $fanout} {
    incr level
    set tile [expr {round($tile_size * $units)}]
    set tiles {}
    foreach inst [scan_serpentine [dict keys $loads] [expr {$tile_size / 4.0}]] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $tile}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
      dict lappend tiles "$x $y" $inst
    }
    set next {}
    set made 0
    dict for {key members} $tiles {
      set total [llength $members]
      set groups [expr {($total + $fanout - 1) / $fanout}]
      for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $total / $groups}]
        set last [expr {($group + 1) * $total / $groups - 1}]
        # An instance and a net may not share a name in the netlist
        set name "scan_en_tree_${level}_$made"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        set x 0
        set y 0
        foreach inst [lrange $members $first $last] {
          set iterm [dict get $loads $inst]
          $iterm disconnect
          $iterm connect $net
          set box [$inst getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set size [expr {$last - $first + 1}]
        $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
        $buffer setPlacementStatus PLACED
        dict set next $buffer [$buffer findITerm A]
        incr made
      }
    }
    puts "scan: $port tree level $level has $made buffers for [dict size $loads] loads in [dict size $tiles] tiles"
    incr count $made
    set loads $next
    set tile_size [expr {$tile_size * 4}]
  }
  puts "scan: $port buffered by $count $master_name in $level levels"
  return $count
}

# Remove a tie cell that drives nothing any more
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}
