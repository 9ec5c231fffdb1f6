# Placed lane with one macro moved onto another

source flow/pli_lane/setup.tcl
read_timing_views slow
read_db $results/pli_lane.placed.odb

# Move the low buffer half onto the skip table and unfix it
set inst [[ord::get_db_block] findInst u_buf_lo.u_macro]
$inst setPlacementStatus PLACED
$inst setLocation 540 40000
puts "case: u_buf_lo.u_macro moved onto the skip table"

if {[check_macros]} {
  error "case: the macro check found the faults"
}
