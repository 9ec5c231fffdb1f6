# Lane ECO (not yet run)

# This stage serves changes to a routed lane and is not part of the flow through global placement.
# Intended steps: read the routed database and sign-off's parasitics of each corner, make the
# edits with repair_timing or by hand, detailed_placement with unchanged cells locked, remove the
# touched nets' wiring, route incrementally, then fill and global_connect.

source [file join [file dirname [info script]] setup.tcl]
error "eco.tcl: the ECO stage is not written yet"
