# Flow procedures shared by the blocks

source [file join [file dirname [info script]] platform.tcl]

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Read the kit's layout views
proc read_layout_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the timing views of one corner
proc read_timing_views {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Read the constraints of one mode
# SIGNOFF_MODE picks the mode, as in sign-off. Wire values follow, since the SDC sets loads only.
proc read_constraints {sdc mode} {
  global rc_file
  set ::env(SIGNOFF_MODE) $mode
  puts "flow: constraints $sdc in mode $mode"

  # Take out the path exceptions of a mode read before
  # read_sdc adds to the constraints in place, so the crossings of the functional modes would
  # otherwise stay in force in the scan modes, where both clocks are timed together.
  if {[llength [all_clocks]]} {
    unset_path_exceptions -from [all_clocks]
    unset_path_exceptions -to [all_clocks]
    unset_path_exceptions -from [all_inputs]
  }
  read_sdc $sdc
  source $rc_file
}

# Write a stage
proc write_stage {results name} {
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "flow: wrote $results/$name.odb and .def"
}

# Report the timing of a stage
proc report_stage {reports name} {
  set file $reports/$name.timing.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 10 >> $file
  report_design_area >> $file
  puts "flow: $name worst setup slack [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]]"
}

# Checks that end a stage
# Each returns the number of faults and prints them. The caller stops on any.
# open_pins holds glob patterns, separated by spaces, of pins that are left unconstrained or
# unclocked on purpose, such as the SI pins of chains not yet stitched or the spare flops' tied
# clocks. Each is counted and printed, and any other pin under the warning still makes it a fault.
proc check_constraints {reports name {open_pins {}}} {
  set file $reports/$name.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set warnings {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> text]} {
      puts "check: constraints: $text"
      lappend warnings [list 0 0]
    } elseif {[llength $warnings] && [regexp {^\s+(\S+)$} $line -> pin]} {
      lassign [lindex $warnings end] listed open
      incr listed
      foreach pattern [split $open_pins " "] {
        if {$pattern ne {} && [string match $pattern $pin]} {
          incr open
          break
        }
      }
      lset warnings end [list $listed $open]
    }
  }
  close $channel
  set faults 0
  set left_open 0
  foreach warning $warnings {
    lassign $warning listed open
    incr left_open $open
    if {$listed == 0 || $listed > $open} {
      incr faults
    }
  }
  if {$left_open} {
    puts "check: constraints: $left_open pins left open on purpose ($open_pins), not counted"
  }
  puts "check: constraints: $faults warnings of check_setup"
  return $faults
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "check: macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners ax ay bx by
      if {[lindex $corners 0] < $bx && $ax < [lindex $corners 2] && [lindex $corners 1] < $by && $ay < [lindex $corners 3]} {
        puts "check: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  puts "check: macros: [expr {[llength $boxes] / 2}] placed, $faults faults"
  return $faults
}

proc check_supplies {reports name} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 20} {
          puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] -error_file $reports/$name.grid_[$net getName].rpt} message]} {
      puts "check: grid of [$net getName]: $message"
      incr faults
    }
  }
  puts "check: supplies: $faults faults"
  return $faults
}

# Report slack, latency and skew at each corner
proc report_corners {reports name} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set file $reports/$name.$corner.clock.rpt
    report_clock_latency -scenes $corner > $file
    report_clock_skew -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
    with_output_to_variable text {report_clock_latency -scenes $corner}
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late
    with_output_to_variable text {report_clock_skew -scenes $corner}
    regexp {([-0-9.]+) setup skew} $text -> skew
    set mean [mean_clock_arrival clk $corner]
    set slacks {}
    foreach side {max min} {
      lappend slacks [format %.1f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]] \
        [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    lassign $slacks setup_worst setup_total hold_worst hold_total
    puts "flow: $name $corner insertion delay mean [format %.1f $mean], earliest $early, latest $late, skew $skew"
    puts "flow: $name $corner setup WNS $setup_worst TNS $setup_total, hold WNS $hold_worst TNS $hold_total"
  }
}

# Hold the cells that drive macro inputs
# Each is the one BIST mux level that a macro input may see. Left free, the setup repair after the
# lane's tree rebuilt two of the skip table's address muxes as two levels of gates. Buffers may
# still go on their nets.
proc hold_macro_input_drivers {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] ne "OUTPUT"} continue
        set driver [$pin getInst]
        if {![$driver isDoNotTouch]} {
          $driver setDoNotTouch 1
          incr held
        }
      }
    }
  }
  puts "flow: $held drivers of macro inputs held"
}
