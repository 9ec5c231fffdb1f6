# Top static drop with the lanes' current along their straps

source [file join [file dirname [info script]] .. flow platform.tcl]

proc fail {text} {
  puts "top_drop: FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

if {[catch {

  # Settings
  set def [setting TOP_DROP_DEF]
  set lane_lef [setting TOP_DROP_LANE_LEF]
  set lane_report [setting TOP_DROP_LANE_REPORT]
  set sdc [setting TOP_DROP_SDC constraints/rila_pli.sdc]
  set piece [setting TOP_DROP_PIECE_UM 5.4]
  set activity [setting TOP_DROP_ACTIVITY 0.2]
  set limit [setting TOP_DROP_LIMIT_PCT 1.5]
  set results [setting TOP_DROP_RESULTS]
  set volts 0.7
  foreach path [list $def $lane_lef $lane_report $sdc] {
    if {![file readable $path]} { fail "missing file $path" }
  }
  file mkdir $results

  # Read the final top at the typical corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs [list $lane_lef]] { read_lef $lef }
  foreach lib [corner_libraries typical] { read_liberty $lib }
  read_def $def
  set block [ord::get_db_block]
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Give every layer and cut the platform's resistance
  # setRC.tcl gives ohms per um at each layer's minimum width and ohms per cut. It names no M8 or
  # M9, which take M7's sheet resistance.
  set tech [ord::get_db_tech]
  set channel [open $rc_file]
  set sheet {}
  while {[gets $channel line] >= 0} {
    if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
      set layer [$tech findLayer $name]
      dict set sheet $name [expr {$value * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
      dict set sheet $name [expr {$value * 1000.0}]
    }
  }
  close $channel
  foreach {name from} {M8 M7 M9 M7 V7 V6 V8 V6} {
    if {![dict exists $sheet $name]} { dict set sheet $name [dict get $sheet $from] }
  }
  dict for {name value} $sheet {
    [$tech findLayer $name] setResistance $value
  }
  puts "top_drop: sheet resistances [join [lmap {name value} $sheet {format %s=%.3f $name $value}] {, }]"

  # Spread each lane's supply pins into pieces along the straps
  # The lane draws its current along every strap, and the solver puts a block's current at the
  # centre of each pin shape, so the straps go in as pieces of the landing pitch.
  set lane [[ord::get_db] findMaster pli_lane]
  if {$lane eq "NULL"} { fail "no pli_lane master in $lane_lef" }
  set step [expr {round($piece * [$tech getDbUnitsPerMicron])}]
  set pieces 0
  foreach mterm [$lane getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$y2 - $y1 <= $step} continue
        for {set y $y1} {$y < $y2} {incr y $step} {
          odb::dbBox_create $mpin $layer $x1 $y $x2 [expr {min($y + $step, $y2)}]
          incr pieces
        }
        odb::dbBox_destroy $box
      }
    }
  }
  puts "top_drop: lane supply pins in $pieces pieces of $piece um"

  # Take each lane at its own sign-off power
  set channel [open $lane_report]
  set report [read $channel]
  close $channel
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> lane_mw]} {
    fail "no power_mw figure in $lane_report"
  }
  set lanes 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane} continue
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$lane_mw / 1000.0}]
    incr lanes
  }
  if {$lanes != 8} { fail "found $lanes lanes, not 8" }
  puts "top_drop: $lanes lanes at [format %.2f $lane_mw] mW each (lane sign-off)"

  # Estimate the top's own cells from an even activity
  set_power_activity -global -activity $activity
  with_output_to_variable text {report_power}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $text -> total]} {
    fail "unparsed report_power"
  }
  puts "top_drop: top cells [format %.2f [expr {$total * 1000}]] mW at activity $activity"

  # Solve each rail, fed over the M9 pins
  set worst 0.0
  foreach {net voltage} [list VDD $volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
  }
  foreach {net supply} [list VDD $volts VSS 0.0] {
    set voltages $results/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -voltage_file $voltages
    if {![file readable $voltages]} { fail "the solver wrote no $voltages" }

    # Take the worst pin from the solver's file
    set channel [open $voltages]
    gets $channel
    set drop -1.0
    set where ""
    set pins 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "unparsed line in $voltages: $line"
      }
      incr pins
      set here [expr {abs($supply - [lindex $fields 5])}]
      if {$here > $drop} {
        set drop $here
        set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
      }
    }
    close $channel
    if {$pins == 0} { fail "no pins in $voltages" }
    set percent [expr {100.0 * $drop / $volts}]
    puts "top_drop: $net worst drop [format %.2f [expr {$drop * 1000}]] mV, [format %.3f $percent]%, at $where, $pins pins"
    set worst [expr {max($worst, $percent)}]
  }
  # Add the lane's own drop, fed at the same landings
  if {![regexp {"ir_drop_pct":\s*([0-9.eE+-]+)} $report -> lane_drop]} {
    fail "no ir_drop_pct figure in $lane_report"
  }
  set total [expr {$worst + $lane_drop}]
  puts "top_drop: lane [format %.3f $lane_drop]% and top [format %.3f $worst]% add to [format %.3f $total]% of the 2% limit"
  if {$worst > $limit} {
    fail "worst drop [format %.3f $worst]% over the top's $limit%"
  }
  if {$total > 2.0} {
    fail "the levels' drops add to [format %.3f $total]%, over 2%"
  }
  puts "top_drop: PASS worst drop [format %.3f $worst]%, at most $limit%"

} message]} {
  puts "top_drop: FAIL $message"
  exit 1
}
