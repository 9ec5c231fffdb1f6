# scan_en at the SE pins in capture

# Report in capture alone
# The flat timing session sources this file once it has timed the design, with mode, corner,
# results, lanes (the lane instances' full names, none for a level alone) and to_ns set.
if {$mode ne "capture"} {
  puts "scan_en_report: mode $mode holds scan_en, nothing to report"
  return
}

# Take setup at the slow corner and hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]

# Sort the scan flops' SE pins by level
# Spare flops have SE on a tie cell and no path from scan_en, so they are counted apart. Other
# cells with an SE pin (the clock gates' test enable) are left out.
set groups {}
set spare_pins 0
set other_pins 0
foreach pin [get_pins -hierarchical */SE] {
  set cell [$pin instance]
  if {![string match SDF* [get_property $cell ref_name]]} {
    incr other_pins
    continue
  }
  if {[string match spare_* [get_name $cell]]} {
    incr spare_pins
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach lane $lanes {
    if {[string first $lane/ $name] == 0} {
      set group lanes
      break
    }
  }
  dict lappend groups $group $pin
}
puts "scan_en_report: [dict size $groups] groups of SE pins, $spare_pins of spare flops and $other_pins of other cells left out"
if {![dict size $groups]} {
  fail "scan_en_report: no SE pin of a scan flop found"
}

# Find the worst slack and the extreme arrival of each group
# The latest arrival counts for setup and the earliest for hold. A pin without a finite slack is
# not timed from scan_en, which capture must never leave.
set pick [dict get {max ::tcl::mathfunc::max min ::tcl::mathfunc::min} $side]
set rows {}
set untimed_groups {}
dict for {group pins} $groups {
  set worst {}
  set extreme {}
  set untimed {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set arrival [$pick [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
    set entry [list [expr {$slack * $to_ns}] [expr {$arrival * $to_ns}] [get_full_name $pin]]
    if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} { set worst $entry }
    if {![llength $extreme] || [$pick [lindex $entry 1] [lindex $extreme 1]] != [lindex $extreme 1]} { set extreme $entry }
  }
  if {[llength $untimed]} {
    foreach name [lrange $untimed 0 4] { puts "scan_en_report: FAIL SE pin $name has no $check slack" }
    puts "flat_timing: FAIL scan_en_report: [llength $untimed] of [llength $pins] SE pins of the $group are not timed"
    lappend untimed_groups $group
    continue
  }
  lappend rows [list $check $corner $group [llength $pins] {*}$worst {*}$extreme]
}
if {[llength $untimed_groups]} {
  fail "scan_en_report: SE pins without a $check slack in the [join $untimed_groups { and the }]"
}

# Write the table
set report $results/scan_en.rpt
set channel [open $report w]
foreach row $rows {
  lassign $row check corner group count slack arrival pin extreme_slack extreme_arrival extreme_pin
  set line [format "%-5s %-4s %-5s %6d pins, worst slack %9.4f ns at %s (arrival %.4f ns), %s arrival %.4f ns at %s" \
    $check $corner $group $count $slack $pin $arrival [expr {$side eq "max" ? "latest" : "earliest"}] $extreme_arrival $extreme_pin]
  puts $channel $line
  puts "scan_en_report: $line"
}
close $channel
puts "scan_en_report: wrote $report"
