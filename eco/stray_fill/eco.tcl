# Port events for the lanes, on the final top of 1.3

source [file join [file dirname [info script]] .. .. flow rila_pli setup.tcl]

set start_def [flow_setting ECO_START build/rila_pli_r13/rila_pli.final.def]
set start_spef [flow_setting ECO_START_SPEF build/rila_pli_r13/rila_pli.final.spef]
set cones [flow_setting ECO_CONES $results/cones.tcl]
set prefix r15_
set stage r15

# Read the released top with its extracted wires at both corners
set rcx_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file -flow $rcx_rules
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lane_views/pli_lane_$corner.lib
}
# The lane's new abstract carries the new pins, so the release is read from its DEF
read_layout_views
read_lef $lane_lef
read_def $start_def

# Restore the core area, which a DEF does not carry
# read_def takes the rows' extent, which ends at lane 7's west edge. The floorplan's core runs from
# the rows' west end and bottom to the die's east edge less the strip margin, as 1.0's floorplan
# stage made it (584.712 x 159.300 um).
set block [ord::get_db_block]
set die [$block getDieArea]
set rows_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_box eq {}} {
    set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $rows_box x0 y0 x1 y1
    set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set site_units [[[lindex [$block getRows] 0] getSite] getWidth]
set margin_units [expr {round($strip_margin * [$block getDbUnitsPerMicron] / $site_units) * $site_units}]
lassign $rows_box x0 y0 x1 y1
$block setCoreArea [odb::Rect $x0 $y0 [expr {[$die xMax] - $margin_units}] $y1]
set core [$block getCoreArea]
puts "flow: eco core ([$core xMin], [$core yMin]) to ([$core xMax], [$core yMax]) in database units"

# Restore the supply connection rules, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
report_corners $reports ${stage}_before
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $cones

# Open an incremental global route, so that the edits' nets get guides
global_route -start_incremental

# Note every start cell, and hold it in place
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
puts "flow: eco start has [dict size $start_cells] cells"

# Net of a pin, made if the pin drives nothing
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Find the release's nets at the cones' inputs
set nets {}
foreach {name source} $eco_boundary {
  lassign $source kind driver pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $driver]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net at port $driver"
    }
    dict set nets $name [$bterm getNet]
  } else {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      error "eco: the release has no $driver"
    }
    dict set nets $name [pin_net $inst $pin]
  }
}

# Make the new nets
proc eco_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

# Build the cones' gates
set new_insts {}
foreach {name master_name pins} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: cannot make $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_insts $inst
}

# Build the new registers as scan flops
# The kit's scan flop has the pins of the plain one plus SE and SI, as in the release's swap.
# Brackets in the name are escaped as in the release's own register names, since a bare
# bracket reads as a bus bit in the DEF and the netlist, and the parasitics lose the pin.
set reference [$block findInst [flow_setting ECO_SE_REFERENCE {u_fill_dist.ready_q$_SDFF_PP0_}]]
if {$reference eq "NULL"} {
  error "eco: no register to take scan_en from"
}
set scan_enable_net [[$reference findITerm SE] getNet]
set new_registers {}
foreach {name master_name pins} $eco_new_registers {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  [$inst findITerm SE] connect $scan_enable_net
  lappend new_insts $inst
  lappend new_registers $inst
}

# Move the changed registers onto their new logic
set touched_nets {}
foreach {name master_name pins} $eco_changed_registers {
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
      dict set touched_nets [$old getName] $old
    }
    $iterm connect [eco_net $net]
  }
}
# Wire the blocks' new input pins, and move the changed ones onto their new logic
# The lanes share each new net. A net of the release gets one buffer of its own for the lanes, so that
# it sees one small load and the lanes hang on a new net that repair may buffer.
set pin_buffer_master [$db findMaster [flow_setting ECO_PIN_BUFFER BUFx2_ASAP7_75t_L]]
set pin_buffers 0
set pin_nets {}
foreach {name pin net_name} $eco_block_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the release has no $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched_nets [$old getName] $old
  }
  if {![dict exists $pin_nets $net_name]} {
    set net [eco_net $net_name]
    if {![string match ${prefix}* $net_name]} {
      set buffer [odb::dbInst_create $block $pin_buffer_master ${prefix}pin_buffer_$pin_buffers]
      set output [eco_net ${prefix}pin_net_$pin_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lappend new_insts $buffer
      set net $output
      incr pin_buffers
    }
    dict set pin_nets $net_name $net
  }
  $iterm connect [dict get $pin_nets $net_name]
}
puts "flow: eco wired [expr {[llength $eco_block_pins] / 3}] block pins on [dict size $pin_nets] nets, $pin_buffers through buffers of their own"
puts "flow: eco made [llength $new_insts] cells, [llength $new_registers] of them registers, and moved [expr {[llength $eco_changed_registers] / 3}] registers"

# Sweep the logic that drives nothing now
# A net that feeds only antenna diodes is dead too, and its diodes go with it.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach net [dict values $touched_nets] {
    if {[$net getName] eq "" || [net_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend drivers $inst
      }
    }
    dict unset touched_nets [$net getName]
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        error "eco: [$inst getName] would be swept"
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && $input ne $net} {
          dict set touched_nets [$input getName] $input
        }
        $iterm disconnect
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set sweep 1
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
set removed_file [open $reports/$stage.removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "flow: eco swept [llength $removed] cells of the old logic"

# Centre of an instance or a port, in database units
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Seed the new cells where their nets pull them
# Each new cell goes to the mean of the pins on its nets, the release's cells fixed and the new
# ones at their last estimate, repeated until it settles. The register file's read registers give
# the start.
# Hold the event registers at the north end of the spine, by the result port
# The lanes take the events on their north edges, where the channels hold few repeaters, while
# the feet of the channels are full of the fill and request buses' own. The registers' inputs come
# up the spine from the fill and request ports with most of the cycle in hand, and their outputs
# have a whole cycle to reach every lane.
set anchor_port [flow_setting ECO_ANCHOR_PORT res_ready]
set anchor_depth [expr {round([flow_setting ECO_ANCHOR_DEPTH 12.0] * $dbu)}]
lassign [centre [$block findBTerm $anchor_port]] anchor_x anchor_y
set anchor_y [expr {$anchor_y > [[$block getCoreArea] yMax] ? [[$block getCoreArea] yMax] - $anchor_depth : $anchor_y + $anchor_depth}]
set estimate {}
foreach inst $new_insts {
  dict set estimate [$inst getName] [list $anchor_x $anchor_y]
}
set anchored {}
foreach inst $new_registers {
  dict set anchored [$inst getName] 1
  dict set estimate [$inst getName] [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} {
      dict set next [$inst getName] [dict get $estimate [$inst getName]]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set points 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $estimate [$other_inst getName]]} {
          lassign [dict get $estimate [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr points
      }
      foreach bterm [$net getBTerms] {
        lassign [centre $bterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr points
      }
    }
    if {$points} {
      dict set next [$inst getName] [list [expr {round($sum_x / $points)}] [expr {round($sum_y / $points)}]]
    } else {
      dict set next [$inst getName] [dict get $estimate [$inst getName]]
    }
  }
  set estimate $next
}

# Keep each seed on a row
# Rows run only in the spine, the channels and the west-end region, so a seed over a lane moves
# to the nearest row segment at its height.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set inset [expr {round(2.0 * $dbu)}]
dict for {name point} $estimate {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    if {$y < $y0 || $y > $y1} continue
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $segment
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no row at the height of $name"
  }
  lassign $best x0 x1
  dict set estimate $name [list [expr {min(max($x, $x0 + $inset), $x1 - $inset)}] $y]
}

# Clear the fill around the new cells
# Fill within a few microns of each seed is taken out and laid again after legalization.
set margin [expr {round([flow_setting ECO_FILL_MARGIN 3.0] * $dbu)}]
set buckets {}
dict for {name point} $estimate {
  lassign $point x y
  dict lappend buckets "[expr {$x / $margin}],[expr {$y / $margin}]" $point
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [centre $inst] x y
  set column [expr {$x / $margin}]
  set row [expr {$y / $margin}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $buckets "[expr {$column + $dx}],[expr {$row + $dy}]"]} continue
      foreach point [dict get $buckets "[expr {$column + $dx}],[expr {$row + $dy}]"] {
        lassign $point seed_x seed_y
        if {abs($seed_x - $x) <= $margin && abs($seed_y - $y) <= $margin} {
          set near 1
        }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "flow: eco took out $fill_removed fill cells around the seeds"

# Legalize the new cells alone
# Every start cell is locked, so only the new cells move, into the free sites nearest their seeds.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0
set farthest 0
foreach inst $new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "flow: eco legalized the new cells, at most %.1f um from their seeds" [expr {$farthest / double($dbu)}]]
check_placement -verbose -report_file_name $reports/$stage.placement.rpt

# Tap the mode pins' trees near the new cells
# A mode pin is static, so the cones take it from the nearest net of its buffer tree rather than
# from the pin, whose net would otherwise run a long branch across the strip.
set retapped 0
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach port [flow_setting ECO_RETAP_PORTS {test_mode scan_en mbist_en}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set tree [list [$bterm getNet]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $new_names [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $tree} {
        lappend tree $output
      }
    }
  }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne [$bterm getNet] || [$iterm isOutputSignal]} continue
      lassign [centre $inst] x y
      set best ""
      set best_distance 0
      foreach net [lrange $tree 1 end] {
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          lassign [centre [$driver getInst]] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr retapped
      }
    }
  }
}
puts "flow: eco took $retapped mode-pin inputs from their trees"

# Find the clk tree's free-running leaves
# A leaf counts if its buffers lead back to the clk port through no clock gate, and if it clocks
# registers alone. A net that the tree builder named a leaf but that also drives a tree buffer, a
# clock gate or a lane's clock pin sits higher in the tree, where the clock arrives earlier than at
# the registers that the event registers talk to (clknet_leaf_5_clk drives a tree buffer and a gate).
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
  if {[clock_root $net] ne "clk"} continue
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]] \
        || [string match {ICG*} [$master getName]]} {
      set registers_only 0
    }
  }
  if {!$registers_only} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}
puts "flow: eco [llength $leaves] free-running leaves of clk that clock registers alone"

# Hang each new register on the nearest leaf with room
# A leaf takes new sinks only up to the largest fanout that the tree builder gave any leaf. The
# registers are hung here from where legalization put them, so that repair times them on a clock,
# and hung again once repair and the last legalization have placed them (below).
set largest 0
foreach leaf $leaves {
  set largest [expr {max($largest, [llength [[lindex $leaf 0] getITerms]] - 1)}]
}
proc hang_registers {registers report_path} {
  global leaves largest dbu
  set clock_report [open $report_path w]
  foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net buffer
      if {[llength [$net getITerms]] - 1 >= $largest} continue
      lassign [centre $buffer] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no clk leaf has room for [$inst getName]"
    }
    lassign $best net buffer
    [$inst findITerm CLK] connect $net
    puts $clock_report [format "%s %s %.1f um, fanout %d" [$inst getName] [$net getName] \
      [expr {$best_distance / double($dbu)}] [expr {[llength [$net getITerms]] - 1}]]
  }
  close $clock_report
}
hang_registers $new_registers $reports/$stage.clock_first.txt
puts "flow: eco first clock hook-up in $reports/$stage.clock_first.txt, leaves up to fanout $largest"

# Count every chain from its scan input
# Repeaters and shift-mode hold buffers stand between some flops, so the trace looks through buffers.
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      return [list inst $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 40} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set found [chain_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}
# Note each chain's flops before the change
set longest [flow_setting ECO_CHAIN_LIMIT 700]
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set found [chain_next $net 0]
    if {[lindex $found 0] ne "inst"} break
    set inst [lindex $found 1]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      dict set chain_of [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$length > 2000} break
  }
  dict set chain_length $chain $length
}

# Chain the new registers into the nearest clk chain with room
# The new flops go in a serpentine ahead of the chain's flop nearest to them, so no chain
# crosses to another clock and no lockup latch is needed.
set ordered [scan_serpentine $new_registers 2.16]
lassign [centre [lindex $ordered 0]] first_x first_y
set anchor ""
set anchor_distance 0
foreach inst [$block getInsts] {
  if {[dict exists $estimate [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $chain_of [$inst getName]]} continue
  if {[dict get $chain_length [dict get $chain_of [$inst getName]]] + [llength $ordered] > $longest} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_root $clock_net] ne "clk"} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
  }
}
if {$anchor eq ""} {
  error "eco: no clk chain has room for [llength $ordered] flops"
}
set anchor_input [[$anchor findITerm SI] getNet]
[$anchor findITerm SI] disconnect
set last [scan_link $block $anchor_input $ordered]
[$anchor findITerm SI] connect $last
puts "flow: eco chained [llength $ordered] flops ahead of [$anchor getName] in chain [dict get $chain_of [$anchor getName]]"

set chain_faults 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set found [chain_next $net 0]
    if {[lindex $found 0] ne "inst"} {
      set end [lindex $found 1]
      break
    }
    set inst [lindex $found 1]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$length > 2000} break
  }
  puts "scan: eco chain $chain holds $length flops and ends at [expr {$end eq "" ? "nothing" : $end}]"
  if {$length > $longest || $end ne "scan_out\[$chain\]"} {
    puts "check: FAIL scan chain $chain holds $length flops or does not end at scan_out\[$chain\]"
    incr chain_faults
  }
}
if {$chain_faults} {
  error "eco: $chain_faults chains are broken or too long"
}
write_stage $results rila_pli.${stage}_placed

# Split far new loads off the release's nets
# Where the new loads of a net at the cones' inputs lie far from its driver, a buffer by the
# driver takes them, so the release's paths through that net see one small pin and no long branch.
# Without it the path from the reset synchronizer to res_valid lost 18 ps to the count
# registers' reset, 150 um away.
set split_distance [expr {round([flow_setting ECO_SPLIT_DISTANCE 20.0] * $dbu)}]
set split_master [$db findMaster [flow_setting ECO_SPLIT_BUFFER BUFx2_ASAP7_75t_L]]
set split 0
set split_drivers {}
foreach {name source} $eco_boundary {
  set net [dict get $nets $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set driver_point ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_point [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver_point [centre $bterm]
  }
  if {$driver_point eq ""} continue
  lassign $driver_point driver_x driver_y
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![dict exists $new_names [[$iterm getInst] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    lappend loads $iterm
  }
  if {![llength $loads]} continue
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $split_distance} continue
  set buffer [odb::dbInst_create $block $split_master ${prefix}split_$split]
  set output [odb::dbNet_create $block ${prefix}split_net_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set buffer_x [expr {$driver_x + ($load_x > $driver_x ? 1 : -1) * round(1.0 * $dbu)}]
  $buffer setLocation $buffer_x $driver_y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names [$buffer getName] 1
  dict set nets ${prefix}split_net_$split $output
  dict set split_drivers [$buffer getName] [list $driver_x $driver_y $buffer_x]
  incr split
}
puts "flow: eco split the new loads off $split nets"

# Repair slew, load and timing of the change alone
# Every start cell and every net of the release is held, those at the cones' inputs too, so only
# the new nets get buffers and only new cells are resized. A first trial left the nets at the
# inputs free, and repair buffered the reset synchronizer's output, which left 0.5 ps on the path
# from it to res_valid. The new cells are timed on placement estimates here, and again on
# extracted wires by the release's timing ECO stage after routing.
set free_nets {}
foreach {name net} $nets {
  if {[string match ${prefix}* $name]} {
    dict set free_nets [$net getName] 1
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict set touched_nets [$anchor_input getName] $anchor_input
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $free_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set held_insts {}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $new_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [flow_setting ECO_SETUP_MARGIN 5]
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 3]
foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 0
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Bring each split buffer back beside its driver
# Fill was taken out around the seeds alone, so a driver in a full row has no free site beside it,
# and legalization put every split buffer where the new cells had room: in one run the reset
# synchronizer's buffer stood 8.4 um from it, its net grew from 6.1 to 14.4 um, and the path from
# it to res_valid missed flat timing by 0.06 ps. Each split buffer beyond the reach goes back to
# where it was put by its driver, the fill around that spot is taken out (it is laid again after
# routing), and legalization moves it alone: every other cell stays where it stands.
set split_reach [expr {round([flow_setting ECO_SPLIT_REACH 4.0] * $dbu)}]
set split_moves {}
dict for {name point} $split_drivers {
  lassign $point driver_x driver_y buffer_x
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "eco: split buffer $name is gone after repair"
  }
  lassign [centre $buffer] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $split_reach} {
    dict set split_moves $name [list $buffer_x $driver_y]
  }
}
if {[dict size $split_moves]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $split_moves [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lassign [centre $inst] x y
    dict for {name point} $split_moves {
      lassign $point target_x target_y
      if {abs($target_x - $x) <= $margin && abs($target_y - $y) <= $margin} {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  dict for {name point} $split_moves {
    set buffer [$block findInst $name]
    $buffer setLocation {*}$point
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "flow: eco moved [dict size $split_moves] split buffers back beside their drivers, taking out $fill_removed fill cells"
}

# Each split buffer must stand by its driver
# Distance from the driver's centre to the buffer's, in um; beyond the reach the driver's net
# carries the long branch that the split is there to take off.
set split_file [open $reports/$stage.split.txt w]
set split_far 0
set split_worst 0
dict for {name point} $split_drivers {
  set buffer [$block findInst $name]
  lassign $point driver_x driver_y
  lassign [centre $buffer] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set split_worst [expr {max($split_worst, $distance)}]
  puts $split_file [format "%s %s %.2f" $name [[[$buffer findITerm A] getNet] getName] [expr {$distance / double($dbu)}]]
  if {$distance > $split_reach} {
    incr split_far
  }
}
close $split_file
puts [format "check: eco split buffers at most %.2f um from their drivers, %d beyond %.2f um" \
  [expr {$split_worst / double($dbu)}] $split_far [expr {$split_reach / double($dbu)}]]
if {$split_far} {
  error "eco: $split_far split buffers lie beyond [expr {$split_reach / double($dbu)}] um from their drivers ($reports/$stage.split.txt)"
}

# Hang the new registers again, from where they now stand
# The repair and legalization steps above move the registers, in one run up to 110 um from where
# they were first hung, and there the long branches on full leaves left five clock pins over the
# 60 ps slew limit at TT. Each register leaves its first leaf, and all are hung again by the same
# rule from their final places.
foreach inst $new_registers {
  [$inst findITerm CLK] disconnect
}
hang_registers $new_registers $reports/$stage.clock.txt
puts "flow: eco clock hook-up in $reports/$stage.clock.txt, from the registers' final places"

# Take the wires off every net that the change touched
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} continue
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach leaf $leaves {
  set net [lindex $leaf 0]
  foreach inst $new_registers {
    if {[[$inst findITerm CLK] getNet] eq $net} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  if {[$block findNet $name] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "flow: eco added $added cells, rerouting $rerouted nets"
set touched_file [open $reports/$stage.rerouted.txt w]
puts $touched_file [join [lsort [dict keys $touched_nets]] \n]
close $touched_file
global_route -end_incremental

# Route the changed nets in detail
set route_time_limit [flow_setting ROUTE_TIME_LIMIT 2700]
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit -verbose 1

# Route again the nets of any violation left
# The router can stop on a few violations at the foot of a channel, among nets that the change did
# not touch. Their wires are taken off too and the router runs again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
  set report [read [open $reports/$stage.drc.rpt]]
  if {![regexp -line {^\s*violation type:} $report]} break
  set again {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set again [$net getName] $net
    }
  }
  dict for {name net} $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: eco routes [dict size $again] nets of the violations again, round $round"
  detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit $route_time_limit -verbose 1
}

# Fill the rows again
filler_placement -prefix FILLER_R15_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/$stage.routed.placement.rpt

# Count violations and antennas
if {![file exists $reports/$stage.drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/$stage.drc.rpt]]]
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
puts "check: router violations $violations, antenna violations $antennas"

# Give the registers that synthesis names anew their new names
foreach {old_name new_name} $eco_renamed {
  set inst [$block findInst $old_name]
  if {$inst eq "NULL" || ![$inst rename $new_name]} {
    error "eco: cannot rename $old_name to $new_name"
  }
}
set renamed_file [open $reports/$stage.renamed.txt w]
foreach {old_name new_name} $eco_renamed {
  puts $renamed_file "$old_name $new_name"
}
close $renamed_file
puts "flow: eco renamed [expr {[llength $eco_renamed] / 2}] registers"

# Write the routed top before extraction
write_stage $results $block_name.routed
write_verilog $results/$block_name.routed.v

# Extract and time both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$block_name.routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$block_name.routed.spef
}
report_stage $reports ${stage}_routed
report_corners $reports ${stage}_routed
