# Where the QUERIES_DONE cells sit, and their wires

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/rila_pli_eco1"}]
set out [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$results/reports/eco1.placement.txt"}]
read_db $results/rila_pli.final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $out w]

# Centre of an instance or a port, in microns
proc centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Report each group's box and centre
foreach {group pattern} {
  count_registers u_ring_regs.queries_done_q*
  read_registers u_ring_regs.rdata_q*
  new_gates eco1_*
  result_queue u_result_arb.u_res_skid.head_valid*
} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "report: no cell matches $pattern"
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts $file [format "group %-16s %3d cells, x %.1f-%.1f, y %.1f-%.1f, centre %.1f %.1f um" $group [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $mean_x $mean_y]
}
foreach port {res_ready res_last res_valid clk rst_n} {
  lassign [centre [$block findBTerm $port]] x y
  puts $file [format "port %-10s %.1f %.1f um" $port $x $y]
}

# Report the routed length of every net on a new gate or count register
set lengths {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set new 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match eco1_* $name] || [string match u_ring_regs.queries_done_q* $name]} {
      set new 1
    }
  }
  if {!$new} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / $dbu}]
  lappend lengths [list [$net getName] $length [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
set lengths [lsort -real -decreasing -index 1 $lengths]
set total 0.0
foreach entry $lengths {
  set total [expr {$total + [lindex $entry 1]}]
}
puts $file [format "nets %d on new cells, %.1f um of wire in all" [llength $lengths] $total]
foreach entry [lrange $lengths 0 14] {
  lassign $entry name length pins
  puts $file [format "net %-40s %7.1f um, %d pins" $name $length $pins]
}
close $file
puts "report: wrote $out"
