# Placed lane with one cell off its supplies

source flow/pli_lane/setup.tcl
read_timing_views slow
read_db $results/pli_lane.placed.odb

# Disconnect the supply pins of one scan flop
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    $iterm disconnect
  }
}
puts "case: [$inst getName] taken off VDD and VSS"

if {[check_supplies $reports open_supply]} {
  error "case: the supply check found the faults"
}
