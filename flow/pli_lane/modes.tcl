# Lane constraints of one mode on the placed lane

source [file join [file dirname [info script]] setup.tcl]

read_timing_views slow
read_db $results/$block_name.placed.odb
read_constraints $sdc $mode
estimate_parasitics -placement
report_stage $reports placed_$mode

set faults [check_constraints $reports placed_$mode]
if {$faults} {
  error "modes: $faults faults in mode $mode, see above"
}
puts "modes: $mode checks passed"
