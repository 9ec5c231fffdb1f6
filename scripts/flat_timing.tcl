# Flat timing of the top with its lanes

source [file join [file dirname [info script]] .. flow platform.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc fail {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} { fail "missing file $path" }
  return $path
}

# Take the number that ends a report after its label, in the session's time unit
proc report_number {label text} {
  if {![regexp "$label\\s+(-?\[0-9\]+(\\.\[0-9\]+)?(\[eE\]\[-+\]?\[0-9\]+)?)\\s*\$" [string trim $text] -> value]} {
    fail "unparsed '$label' in: [string trim $text]"
  }
  return $value
}

# Check that a SPEF describes the expected design
proc check_spef_design {path design} {
  set channel [open $path]
  set found ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> found]} break
  }
  close $channel
  if {$found ne $design} { fail "$path describes design '$found', not $design" }
}

# Ports named in the *P connections of a SPEF
proc spef_ports {path} {
  set names {}
  set ports {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*P\s+(\S+)} $line -> port]} {
      if {[dict exists $names $port]} { set port [dict get $names $port] }
      dict set ports [regsub -all {\\(.)} $port {\1}] 1
    }
  }
  close $channel
  return $ports
}

# Read one SPEF, and stop on any warning of the reader
proc read_parasitics {args} {
  with_output_to_variable text {read_spef {*}$args}
  set faults [regexp -all -line -inline {^.*(WARNING|ERROR).*$} $text]
  if {[llength $faults]} {
    foreach {line kind} $faults { puts "flat_timing: FAIL [string trim $line]" }
    fail "read_spef $args did not read cleanly"
  }
}

# Run the session
# A tool error stops the script, and the catch gives it a FAIL line like every other fault.
if {[catch {

  # Settings
  set top_out [setting FLAT_TOP_OUT]
  set lane_out [setting FLAT_LANE_OUT]
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set results [setting FLAT_RESULTS]
  set top [setting FLAT_TOP rila_pli]
  set sdc [setting FLAT_SDC [file join [file dirname [info script]] .. constraints rila_pli.sdc]]
  set lane_count [setting FLAT_LANES 8]
  set skipped_lane [setting FLAT_SKIP_SPEF none]
  set lane_master pli_lane

  if {$mode ni {func mbist shift capture}} { fail "unknown mode '$mode'" }
  if {![dict exists {slow SS fast FF} $corner]} { fail "unknown corner '$corner', slow or fast" }
  set code [dict get {slow SS fast FF} $corner]
  if {![string is integer -strict $lane_count]} { fail "FLAT_LANES '$lane_count' is not a count" }
  file mkdir $results
  puts "flat_timing: $top in mode $mode at corner $corner ($code)"

  set top_netlist [need_file $top_out/layout/final.v]
  set lane_netlist [need_file $lane_out/layout/final.v]
  set top_spef [need_file $top_out/parasitics/$code.spef]
  set lane_spef [need_file $lane_out/parasitics/$code.spef]
  need_file $sdc

  # Read the kit's timing views
  foreach lib [corner_libraries $corner] {
    read_liberty [need_file $lib]
  }
  puts "flat_timing: read [llength [corner_libraries $corner]] Liberty files of corner $corner"

  # Link both levels
  # A lane with no netlist would link as an empty box, which the -no_black_boxes switch refuses.
  read_verilog $lane_netlist
  if {[file normalize $top_netlist] ne [file normalize $lane_netlist]} {
    read_verilog $top_netlist
  }
  if {![link_design -no_black_boxes $top]} {
    fail "$top does not link from $top_netlist and $lane_netlist, a cell has no Liberty view"
  }
  puts "flat_timing: linked $top, [sta::network_leaf_instance_count] leaf cells"

  # Find the lanes
  set lane_cells {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $lane_master"] {
    dict set lane_cells [get_full_name $cell] $cell
  }
  set lanes [lsort -dictionary [dict keys $lane_cells]]
  if {[llength $lanes] != $lane_count} {
    fail "$top holds [llength $lanes] instances of $lane_master, not $lane_count: [join $lanes {, }]"
  }
  puts "flat_timing: [llength $lanes] instances of $lane_master"
  if {$skipped_lane ne "none" && $skipped_lane ni $lanes} {
    fail "FLAT_SKIP_SPEF names $skipped_lane, which is no instance of $lane_master"
  }

  # Read the parasitics, the top's first
  check_spef_design $top_spef $top
  read_parasitics $top_spef
  puts "flat_timing: read $top_spef"
  if {[llength $lanes]} {
    check_spef_design $lane_spef $lane_master
  }
  foreach lane $lanes {
    if {$lane eq $skipped_lane} {
      puts "flat_timing: left out the parasitics of $lane (FLAT_SKIP_SPEF)"
      continue
    }
    read_parasitics -path $lane $lane_spef
  }
  puts "flat_timing: read $lane_spef into [expr {[llength $lanes] - ($skipped_lane ne "none")}] lanes"

  # Check the annotation
  # The report lists every driver without full parasitics, loaded or not. A driver with no load
  # (an adder's unused carry, a port that the lane leaves unused) has no wire to extract, so only
  # drivers with loads count.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set listed {}
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
      dict set listed $kind {}
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
      dict lappend listed $section $pin
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of report_parasitic_annotation: $line"
    }
  }
  set missing {}
  set unloaded 0
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} { fail "report_parasitic_annotation gave no count of $kind drivers" }
    if {[dict get $counts $kind] != [llength [dict get $listed $kind]]} {
      fail "report_parasitic_annotation counts [dict get $counts $kind] $kind drivers and lists [llength [dict get $listed $kind]]"
    }
    foreach pin [dict get $listed $kind] {
      if {[catch {with_output_to_variable net_report {report_net $pin}}]} {
        # An output left open in the netlist has no net to report
        if {[llength [get_pins -quiet $pin]] == 1 && ![llength [get_nets -quiet -of_objects [get_pins $pin]]]} {
          incr unloaded
          continue
        }
        fail "report_net $pin stopped on an error"
      }
      if {![regexp {Number of loads:\s+(\d+)} $net_report -> loads]} {
        fail "no load count in report_net $pin"
      }
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend missing [list [string map {\\\[ \[ \\\] \]} $pin] $kind $loads]
      }
    }
  }
  set annotation_file $results/annotation.rpt
  set channel [open $annotation_file w]
  puts $channel $annotation
  puts $channel "Drivers without loads, not counted: $unloaded"
  puts $channel "Loaded drivers without full parasitics: [llength $missing]"
  foreach entry $missing {
    lassign $entry pin kind loads
    puts $channel "  $pin ($kind, $loads loads)"
  }
  close $channel
  if {[llength $missing]} {
    set places {}
    foreach entry $missing {
      set place top
      foreach lane $lanes {
        if {[string first $lane/ [lindex $entry 0]] == 0} { set place $lane }
      }
      dict incr places $place
    }
    dict for {place count} $places {
      puts "flat_timing: FAIL $count loaded nets in [expr {$place eq "top" ? "the top" : $place}] lack parasitics"
    }
    foreach entry [lrange $missing 0 19] {
      lassign $entry pin kind loads
      puts "flat_timing: FAIL $kind net driven by $pin ($loads loads)"
    }
    fail "[llength $missing] loaded nets lack parasitics, all listed in $annotation_file"
  }
  puts "flat_timing: every loaded net is annotated ($unloaded drivers without loads left aside)"

  # Check the lanes' port nets
  # A net that enters a lane takes its parasitics from the top's file up to the lane's pin and from
  # the lane's file inside it. The annotation report goes by drivers, and a lane file without the
  # inner part of a port's net passes it while the cells behind the port are timed with no wire.
  # Every port with a cell behind it is looked up in the lane's file instead, on the first lane,
  # since all lanes share one netlist and one file.
  if {[llength $lanes]} {
    set spef_port_names [spef_ports $lane_spef]
    set lane [lindex $lanes 0]
    set open_ports {}
    set inner_ports 0
    foreach pin [get_pins -of_objects [dict get $lane_cells $lane]] {
      with_output_to_variable net_report {report_net [get_full_name $pin]}
      if {[string first "\n $lane/" "\n$net_report"] < 0} continue
      incr inner_ports
      if {![dict exists $spef_port_names [get_name $pin]]} {
        lappend open_ports [get_name $pin]
      }
    }
    if {[llength $open_ports]} {
      foreach port [lrange $open_ports 0 19] {
        puts "flat_timing: FAIL port $port of $lane_master has cells behind it and no net in $lane_spef"
      }
      fail "[llength $open_ports] connected ports of $lane_master have no parasitics in $lane_spef"
    }
    puts "flat_timing: all $inner_ports connected ports of $lane_master have their nets in $lane_spef"
  }

  # Read the constraints of the mode
  # The SDC's port budgets count from the mean clock arrival once the tree is taken as built.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode

  # Read the references of the top's sign-off run
  # Its constraints name, for each clock, the register whose clock arrival the port budgets count
  # from.
  set signoff_sdc [setting FLAT_SIGNOFF_SDC $top_out/timing/$mode/$code/effective.sdc]
  set signoff_references {}
  set compare_reference [setting FLAT_COMPARE_REFERENCE 1]
  if {$compare_reference} {
    need_file $signoff_sdc
    set channel [open $signoff_sdc]
    while {[gets $channel line] >= 0} {
      if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set signoff_references $clock $pin
      }
    }
    close $channel
  }

  # Count the port budgets from the top's own registers
  # In the top's sign-off run each lane is one macro, which the mean clock arrival leaves out. Linked
  # flat, the lanes' registers outnumber the top's and would move the reference into a lane, so while
  # the SDC is read the register query leaves the lanes' cells out.
  set reference_scope [setting FLAT_REFERENCE_SCOPE top]
  if {$reference_scope ni {top all}} { fail "FLAT_REFERENCE_SCOPE '$reference_scope' is neither top nor all" }

  # Count them from the sign-off run's own reference register
  # Registers whose clocks arrive within a fraction of a picosecond of the mean share different
  # lengths of the clock tree with a launching register, so the pick moves the clock reconvergence
  # credit of every port path. In release 1.2 the session's own pick gave the res_valid output
  # 5.3 ps more setup slack than the sign-off run's register. While the SDC is read, the query for
  # the clock pins of a clock's registers, which the mean clock arrival makes, answers with the
  # sign-off run's register alone, so that the port budgets count from it. The session's own pick
  # is found after, with the query whole, and checked against it below.
  set ::flat_reference_scope $reference_scope
  set ::flat_forced $signoff_references
  set ::flat_forced_used {}
  rename ::all_registers ::flat_all_registers
  proc ::all_registers {args} {
    set found {}
    foreach object [::flat_all_registers {*}$args] {
      set inside 0
      if {$::flat_reference_scope eq "top"} {
        set name [get_full_name $object]
        foreach lane $::flat_lanes {
          if {[string first $lane/ $name] == 0} { set inside 1; break }
        }
      }
      if {!$inside} { lappend found $object }
    }
    set at [lsearch -exact $args -rise_clock]
    if {$at >= 0 && "-clock_pins" in $args} {
      set clock [lindex $args $at+1]
      if {![catch {get_name $clock} name]} { set clock $name }
      if {[dict exists $::flat_forced $clock]} {
        set wanted [dict get $::flat_forced $clock]
        set index [lsearch -exact [lmap object $found {get_full_name $object}] $wanted]
        if {$index < 0} {
          fail "the top's sign-off run counts the port budgets of $clock from $wanted, which is no clock pin of a top register of $clock here"
        }
        dict set ::flat_forced_used $clock $wanted
        return [list [lindex $found $index]]
      }
    }
    return $found
  }
  set ::flat_lanes $lanes
  source $sdc

  # Find the session's own pick, with the register query whole
  set ::flat_forced {}
  set references {}
  set arrivals {}
  set reference_tolerance [setting FLAT_REFERENCE_TOLERANCE_PS 2.0]
  foreach clock {clk ring_clk} {
    if {![llength [get_clocks -quiet $clock]]} continue
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { fail "the port budgets of $clock have no reference pin" }
    dict set references $clock [get_full_name [lindex $words $at+1]]

    # Keep each register's clock arrival, to weigh a reference that differs from sign-off's
    set latencies {}
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins { dict set latencies [get_full_name $pin] $time }
    }
    if {![dict size $latencies]} { fail "no register of $clock has a clock arrival" }
    dict set arrivals $clock $latencies
  }
  rename ::all_registers {}
  rename ::flat_all_registers ::all_registers

  # Check the session's own pick against the top's sign-off run
  dict for {clock pin} $references {
    foreach lane $lanes {
      if {[string first $lane/ $pin] == 0} {
        fail "the port budgets of $clock count from $pin, a register of a lane, not of the top"
      }
    }
    if {!$compare_reference} {
      puts "flat_timing: the port budgets of $clock count from $pin, not compared with a sign-off run (FLAT_COMPARE_REFERENCE=0)"
      continue
    }
    if {![dict exists $signoff_references $clock]} {
      fail "the port budgets of $clock count from $pin, and $signoff_sdc names no reference of $clock to compare"
    }
    set theirs [dict get $signoff_references $clock]
    if {![dict exists $::flat_forced_used $clock]} {
      fail "the constraints never asked for the clock pins of the registers of $clock, so the port budgets do not count from the sign-off run's $theirs"
    }
    if {$theirs ne $pin} {
      # The mean falls between registers, so a small change of the clock tree's load picks a neighbour
      set latencies [dict get $arrivals $clock]
      if {![dict exists $latencies $theirs]} {
        fail "the top's sign-off run counts $clock from $theirs, which is no register of $clock here"
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
      set gap [expr {abs([dict get $latencies $pin] - [dict get $latencies $theirs])}]
      set message "the port budgets of $clock count from the top's sign-off run's $theirs at [format %.1f [dict get $latencies $theirs]] ps; the session's own mean of [dict size $latencies] registers, [format %.1f $mean] ps, picks $pin at [format %.1f [dict get $latencies $pin]] ps"
      if {$gap > $reference_tolerance} {
        fail "$message, over $reference_tolerance ps apart"
      }
      puts "flat_timing: $message, within $reference_tolerance ps"
    } else {
      puts "flat_timing: the port budgets of $clock count from $pin, as in the top's sign-off run"
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      set_propagated_clock $clock
      puts "flat_timing: set [get_name $clock] propagated"
    }
  }
  puts "flat_timing: read $sdc in mode $mode, clocks [lmap clock [all_clocks] {get_name $clock}]"

  # Free the ports that hold clock gates open
  # A clock gate whose test enable is held at 1 passes no edge in the timer, so the registers behind
  # it would go untimed. With the port free the gate is timed as a gate, and its registers with it.
  set free_modes [setting FLAT_FREE_MODES none]
  if {$mode in $free_modes} {
    foreach port [setting FLAT_FREE_PORTS] {
      set objects [get_ports -quiet $port]
      if {![llength $objects]} { fail "FLAT_FREE_PORTS names $port, which is no port" }
      unset_case_analysis $objects
      puts "flat_timing: $port left free in mode $mode"
    }
  }

  # A bad case's own constraints, read after the mode's
  set extra_sdc [setting FLAT_EXTRA_SDC none]
  if {$extra_sdc ne "none"} {
    source [need_file $extra_sdc]
    puts "flat_timing: read $extra_sdc after the mode's constraints"
  }

  # Find registers that no clock reaches
  # Spare flops have their clocks tied, and are left out.
  if {[setting FLAT_REQUIRE_CLOCKS 0]} {
    set unclocked {}
    set counted 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[string match *spare_* $name]} continue
      incr counted
      if {![llength [get_property $pin clocks]]} { lappend unclocked $name }
    }
    if {$counted == 0} { fail "no register clock pin found" }
    if {[llength $unclocked]} {
      foreach name [lrange $unclocked 0 9] {
        puts "flat_timing: FAIL no clock reaches $name"
      }
      fail "[llength $unclocked] of $counted register clock pins have no clock in mode $mode"
    }
    puts "flat_timing: a clock reaches each of $counted register clock pins"
  }

  # Time the design once and check how the parasitics joined
  # A net that crosses into a lane has its parts in two files. A part missing at the lane's side
  # passes the annotation report and shows only here, when the parts are joined for delay
  # calculation.
  with_output_to_variable first_timing {report_worst_slack -max}
  set joins [regexp -all -line -inline {^.*(not joined to their drivers|have no parasitics).*$} $first_timing]
  if {[llength $joins]} {
    foreach {line cause} $joins {
      puts "flat_timing: FAIL parasitics: [string trim $line]"
    }
    fail "the parasitics of some nets do not join their drivers to their loads"
  }
  puts "flat_timing: every net's parasitics join its driver to its loads"

  # Find the time unit
  with_output_to_variable units {report_units}
  if {![regexp {time\s+1(f|p|n|u)?s\M} $units -> prefix]} {
    fail "unparsed time unit in: [string trim $units]"
  }
  set to_ns [dict get {f 1e-6 p 1e-3 n 1.0 u 1e3 {} 1e9} $prefix]

  # Measure the slack
  set figures {}
  foreach {side kind} {max setup min hold} {
    with_output_to_variable text {report_worst_slack -$side -digits 4}
    set worst [report_number "worst slack $side" $text]
    with_output_to_variable text {report_tns -$side -digits 4}
    set total [report_number "tns $side" $text]
    set violations [sta::endpoint_violation_count $side]
    if {![string is integer -strict $violations]} { fail "unparsed count of $kind violations: $violations" }
    dict set figures ${kind}_wns_ns [format %.4f [expr {$worst * $to_ns}]]
    dict set figures ${kind}_tns_ns [format %.4f [expr {$total * $to_ns}]]
    dict set figures ${kind}_violations $violations
    puts "flat_timing: $kind worst slack [dict get $figures ${kind}_wns_ns] ns, TNS [dict get $figures ${kind}_tns_ns] ns, $violations violating endpoints"
  }

  # Report the worst paths
  set paths_file $results/paths.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout input_pins nets} -digits 2 > $paths_file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout input_pins nets} -digits 2 >> $paths_file
  puts "flat_timing: three worst paths of each group and side in $paths_file"

  # Write the worst slack through each lane pin
  # The pin's slack is the worst of every path through it, which the partition budgets table reads.
  if {[llength $lanes]} {
    set channel [open $results/lane_ports.tsv w]
    set written 0
    foreach lane $lanes {
      foreach pin [get_pins -of_objects [dict get $lane_cells $lane]] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set slacks {}
        foreach side {slack_max slack_min} {
          set value [get_property $pin $side]
          if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
            lappend slacks none
          } else {
            lappend slacks [format %.4f [expr {$value * $to_ns}]]
          }
        }
        puts $channel [join [list lane_port $lane [get_property $pin lib_pin_name] $direction {*}$slacks] \t]
        incr written
      }
    }
    puts $channel "lane_ports\t$written"
    close $channel
    puts "flat_timing: worst slack through $written lane pins in $results/lane_ports.tsv"
  }

  # Run the caller's own reports
  set report_script [setting FLAT_REPORT_SCRIPT none]
  if {$report_script ne "none"} {
    source [need_file $report_script]
    puts "flat_timing: ran $report_script"
  }

  # Write the figures
  # The file is renamed into place last, so it exists only after a whole session.
  set channel [open $results/figures.txt.partial w]
  puts $channel "top $top"
  puts $channel "mode $mode"
  puts $channel "corner $corner"
  puts $channel "lanes [llength $lanes]"
  dict for {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
  file rename -force $results/figures.txt.partial $results/figures.txt
  puts "flat_timing: done, figures in $results/figures.txt"

} message]} {
  fail "the session stopped on an error: $message"
}
