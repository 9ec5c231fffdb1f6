# Spare islands and the scan_en port buffer on a final database

set level [expr {[info exists ::env(SPARES_LEVEL)] ? $::env(SPARES_LEVEL) : "pli_lane"}]
source [file join [file dirname [info script]] .. .. flow $level setup.tcl]

set start_db [flow_setting SPARES_START build/$level/$level.routed.odb]
set start_spef [flow_setting SPARES_START_SPEF build/$level/$level.routed.spef]
set output_name [flow_setting SPARES_OUTPUT $block_name.routed]
set islands_file [flow_setting SPARES_ISLANDS $results/islands.tcl]
set top_layer [flow_setting SPARES_TOP_LAYER [lindex [split $signal_layers -] 1]]

# Read the start with its extracted wires at both corners
set rcx_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file -flow $rcx_rules
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "rila_pli"} {
    read_liberty -corner $corner $lane_views/pli_lane_$corner.lib
  }
}
read_db $start_db
set ::clock_tree_built 1
read_constraints $sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
report_corners $reports spares_before_func
read_constraints $sdc capture
report_corners $reports spares_before_capture
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $islands_file

# Note the start cells and lock them
# Fill goes and is laid again at the end, so that the new cells and any repair buffer find room.
global_route -start_incremental
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "flow: spares start has [dict size $start_cells] cells"

# One island's cells
# The kit has no 2:1 mux, so an AO22 and an inverter for its select stand in for one.
set island_mix {
  inv_x1 INVx1_ASAP7_75t_L 3
  inv_x4 INVx4_ASAP7_75t_L 1
  buf_x2 BUFx2_ASAP7_75t_L 1
  buf_x4 BUFx4_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 1
  sdfh SDFHx1_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Build the islands
# Each island has two tie cells: one holds the gates' inputs, the other the flops' clock, data,
# scan input and scan enable, so that no spare flop joins a chain or the clock tree.
set new_insts {}
set spares {}
set seeds {}
foreach {island x y} $spare_islands {
  set seed [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set ties {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$index]
    set net [odb::dbNet_create $block spare_${island}_tied_$index]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend new_insts $tie
    lappend spares $tie
    dict set seeds [$tie getName] $seed
  }
  lassign $ties gate_tie flop_tie
  foreach {function master_name count} $island_mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${island}_${function}_$index]
      set net [expr {$function eq "sdfh" ? $flop_tie : $gate_tie}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($function eq "sdfh" && [[$iterm getMTerm] getName] eq "CLK")} {
          $iterm connect $net
        }
      }
      lappend new_insts $inst
      lappend spares $inst
      dict set seeds [$inst getName] $seed
    }
  }
}
puts "flow: spares made [llength $spares] cells in [expr {[llength $spare_islands] / 3}] islands"

# Buffer the scan_en port
# scan_en switches between shift and capture, so its port gets a buffer of its own by the pin,
# which drives the tree that the flow built.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set tree_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_en_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_net
set core [$block getCoreArea]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMin] < [$core yMin] + $dbu ? [$core yMin] + $dbu : [$core yMax] - $dbu}]
dict set seeds scan_en_port_buffer [list $pin_x $pin_y]
lappend new_insts $port_buffer

# Legalize the new cells alone
foreach inst $new_insts {
  lassign [dict get $seeds [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set farthest 0
foreach inst $new_insts {
  lassign [dict get $seeds [$inst getName]] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "flow: spares legalized, at most %.1f um from their seeds" [expr {$farthest / double($dbu)}]]

# Hold the spares
foreach inst $spares {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

# Find the scan_en tree
# The tree is every net that the port reaches through buffers and inverters.
set tree [list $port_net $tree_net]
set tree_insts {}
for {set index 1} {$index < [llength $tree]} {incr index} {
  foreach iterm [[lindex $tree $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && $output ni $tree} {
      lappend tree $output
      lappend tree_insts $inst
    }
  }
}
set se_pins 0
foreach net $tree {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr se_pins
    }
  }
}
puts "flow: scan_en tree of [llength $tree] nets and [llength $tree_insts] buffers reaches $se_pins SE pins"

# Note the tree's connections, to find the nets that repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net $tree {
  dict set before [$net getName] [net_pins $net]
}

# Repair the scan_en tree alone, in capture
# Every other net and every start cell is held, so repair only adds buffers on the tree's nets or
# sizes the port buffer. In capture scan_en is an input under the scan modes' budget.
set free_nets {}
foreach net $tree {
  dict set free_nets [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $free_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {$inst eq $port_buffer || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spares_placed.limits.rpt
repair_design
repair_timing -setup -setup_margin [flow_setting SPARES_SETUP_MARGIN 20]
repair_timing -hold -hold_margin [flow_setting SPARES_HOLD_MARGIN 10]
foreach object $held {
  $object setDoNotTouch 0
}

# Name the repair's buffers after the tree
set repaired 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || $inst in $new_insts} continue
  $inst rename scan_en_repair_$repaired
  incr repaired
}
puts "flow: spares repair added $repaired buffers on the scan_en tree"
foreach inst $spares {
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose -report_file_name $reports/spares.placement.rpt

# Take the wires off the nets that changed
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} {
    dict set touched $name $net
  }
}
dict set touched [$port_net getName] $port_net
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: spares added $added cells, rerouting [dict size $touched] nets"
set touched_file [open $reports/spares.rerouted.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
set added_file [open $reports/spares.added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $added_file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $added_file
global_route -end_incremental

# Route the changed nets in detail
set route_time_limit [flow_setting ROUTE_TIME_LIMIT 2700]
detailed_route -output_drc $reports/spares.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1

# Fill the rows again
filler_placement -prefix FILLER_R12_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/spares.routed.placement.rpt

# Count violations and antennas
if {![file exists $reports/spares.drc.rpt]} {
  error "spares: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/spares.drc.rpt]]]
set antennas [check_antennas -report_file $reports/spares.antenna.rpt]
puts "check: router violations $violations, antenna violations $antennas"

# Write the changed level before extraction
write_stage $results $output_name
write_verilog $results/$output_name.v

# Extract and time both corners in func and capture
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$output_name.spef
read_constraints $sdc func
foreach corner {slow fast} {
  read_spef -corner $corner $results/$output_name.spef
}
report_stage $reports spares_func
report_corners $reports spares_after_func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spares.limits.rpt
read_constraints $sdc capture
report_corners $reports spares_after_capture
report_checks -path_delay max -through [get_nets scan_en] -format end -group_path_count 5 > $reports/spares.scan_en.rpt
report_checks -path_delay min -through [get_nets scan_en] -format end -group_path_count 5 >> $reports/spares.scan_en.rpt

# Stop on violations
set faults [expr {$violations + $antennas}]
incr faults [check_macros]
incr faults [check_supplies $reports spares]
if {$faults} {
  error "spares: $faults faults, see above"
}
puts "flow: spares checks passed"
