# Loads of the changed nets and of the reset tree below the repaired wire

# Report in func alone
# The flat timing session sources this file once it has timed the design, with mode, corner and
# results set. LOADS_NETS names the changed nets, LOADS_TREE the net whose buffer tree below is
# reported too.
if {$mode ne "func"} {
  puts "loads_report: mode $mode, nothing to report"
  return
}
set side [dict get {slow max fast min} $corner]
set nets_file [expr {[info exists ::env(LOADS_NETS)] ? $::env(LOADS_NETS) : ""}]
set tree_root [expr {[info exists ::env(LOADS_TREE)] ? $::env(LOADS_TREE) : "net16066"}]
if {$nets_file eq "" || ![file readable $nets_file]} {
  puts "flat_timing: FAIL loads_report has no list of nets (LOADS_NETS)"
  exit 1
}

# Collect the nets: the listed ones, then the tree below the root through buffers and inverters
set names {}
foreach line [split [read [open $nets_file]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend names $line }
}
set queue [list $tree_root]
set tree {}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$name in $tree} continue
  lappend tree $name
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach out [get_pins -of_objects [$pin instance] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net ne ""} { lappend queue [get_full_name $net] }
      }
    }
  }
}

# Each net's capacitance, and each load's slack and slew
set out [open $results/loads.txt w]
puts $out "# net, group, load pin, cell, slack_$side ps, slew_$side ps, net capacitance fF ($mode, $corner)"
foreach {group list} [list changed $names tree $tree] {
  foreach name $list {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts $out "$name $group - - - - absent"
      continue
    }
    with_output_to_variable report {report_net -digits 4 $net}
    set capacitance "?"
    regexp {Total capacitance:?\s+([-0-9.eE+]+)} $report -> capacitance
    regexp {capacitance\s+([-0-9.eE+]+)[^\n]*total} $report -> capacitance
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slack [get_property $pin slack_$side]
      set slew [get_property $pin slew_$side]
      puts $out [format "%s %s %s %s %s %s %s" $name $group [get_full_name $pin] \
        [get_property [$pin instance] ref_name] $slack $slew $capacitance]
    }
  }
}
close $out
puts "flat_timing: loads of [llength $names] changed nets and [llength $tree] tree nets in $results/loads.txt"
