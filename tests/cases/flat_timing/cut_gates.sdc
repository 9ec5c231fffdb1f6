# Bad case of the flat sessions' clock check: the timing arcs of every clock gate in the lanes are
# cut, so that no clock reaches the registers behind them. A session that requires every register
# to be clocked (FLAT_REQUIRE_CLOCKS=1) must stop on it.
set cut_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {![llength $cut_gates]} {
  error "cut_gates.sdc: no clock gate found"
}
set_disable_timing $cut_gates
puts "flat_timing: bad case, timing arcs of [llength $cut_gates] clock gates cut"
