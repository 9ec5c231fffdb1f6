# Lane clock tree (not yet run)

# This stage follows place.tcl and is not part of the flow through global placement.
# Intended steps, in order:
#   detach the three macros' clock pins, build the register tree with clock_tree_synthesis
#   (-max_skew bounded, wires set by set_wire_rc -clock -layer M5), hang the macro pins on it
#   set ::clock_tree_built 1 and read the SDC again, so port budgets count from the mean arrival
#   repair_timing for setup, then for hold in func and shift (the chains need hold repair), then
#   detailed_placement and the checks of place.tcl

source [file join [file dirname [info script]] setup.tcl]
error "clock.tcl: the clock tree stage is not written yet"
