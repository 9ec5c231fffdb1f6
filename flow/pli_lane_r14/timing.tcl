# Lane timing by mode, one corner

source [file join [file dirname [info script]] .. pli_lane setup.tcl]

set stage [flow_setting TIMING_STAGE routed]
set corner [flow_setting TIMING_CORNER slow]
if {$stage ni {cts routed}} {
  error "timing: TIMING_STAGE is $stage, not cts or routed"
}
if {$corner ni {slow fast}} {
  error "timing: TIMING_CORNER is $corner, not slow or fast"
}

# Read one corner alone
# With both corners in one session the fast corner can be timed with slow delays.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $results/$block_name.$stage.odb
set block [ord::get_db_block]

# Read a mode with the stage's wires
# Shift is read twice: as sign-off reads it, with scan_en held at 1, and with scan_en free, as
# the flow repairs it. The timer clocks the gated registers in both, through a gate whose test
# enable is held at 1 too.
set ::clock_tree_built 1
proc read_mode {mode} {
  global sdc stage results block_name
  read_constraints $sdc [expr {$mode eq "shift_free" ? "shift" : $mode}]
  if {$mode eq "shift_free"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  if {$stage eq "routed"} {
    if {![info exists ::spef_read]} {
      read_spef $results/$block_name.routed.spef
      set ::spef_read 1
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Find the clock gates' enable pins
set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pin {ENA SE} {
    lappend gate_pins [sta::db_to_sta_pin [$inst findITerm $pin]]
  }
}

# Report each mode
proc worst {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e20} {
      lappend values $value
    }
  }
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}
}

foreach report_mode {func mbist shift shift_free capture} {
  read_mode $report_mode
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      incr unclocked
    }
  }
  set setup [format %.1f [sta::worst_slack -max]]
  set hold [format %.1f [sta::worst_slack -min]]
  puts "timing: $stage $corner $report_mode setup WNS $setup, hold WNS $hold,\
    gating setup [worst $gate_pins slack_max], gating hold [worst $gate_pins slack_min],\
    $unclocked registers without a clock edge"
  report_checks -path_delay min -group_path_count 5 -format end > $results/reports/$stage.$corner.$report_mode.hold.rpt
  report_checks -path_delay max -group_path_count 5 -format end > $results/reports/$stage.$corner.$report_mode.setup.rpt
}

# Report skew and the clock slew at gates and macros
read_mode func
with_output_to_variable text {report_clock_skew}
regexp {([-0-9.]+) setup skew} $text -> skew
puts "timing: $stage $corner clock skew $skew ps (setup, derates included)"
set gate_slew 0
set sink_slew 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set gate_slew [expr {max($gate_slew, [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] slew_max])}]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set sink_slew [expr {max($sink_slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
}
puts [format "timing: %s %s clock slew %.1f ps at the worst gate input, %.1f ps at the worst pin a gate drives" \
  $stage $corner $gate_slew $sink_slew]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    puts [format "timing: %s %s macro clock pin %s/%s slew %.1f ps" $stage $corner [$inst getName] \
      [[$iterm getMTerm] getName] [get_property [sta::db_to_sta_pin $iterm] slew_max]]
  }
}
