# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [setting SYNTH_THREADS 2]

# Read the slow corner
source [file join [file dirname [info script]] .. flow platform.tcl]
foreach lib [corner_libraries slow] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Bar cells without scan twins and the crowding ones
set_dont_use $dont_use_cells

# Read the design
set blackboxes [setting SYNTH_BLACKBOX none]
set rtl_options [list -top $top]
if {$blackboxes ne "none"} {
  foreach module $blackboxes { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

# Give each constant output its own tie cell
# The scan outputs are tied low until the chains are stitched, which then drops their ties.
set_tie_cells -per_port

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints of the main mode
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep instantiated select cells, each the one mux level of a BIST select in front of a macro pin.
# Before synthesis maps the logic, the only AO22 cells are those that the RTL instantiates.
set selects [get_cells -quiet -hierarchical -filter "ref_name =~ AO22*"]
puts "synth: [llength $selects] instantiated select cells kept"
if {[llength $selects]} {
  set_dont_touch $selects
}

# Build and write
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
# Kept modules are written flat, with their paths in the cell names, for the layout and checks
write_netlist -flat -paths $out/$top.synth.v
puts "synth: wrote $out/$top.synth.v"
