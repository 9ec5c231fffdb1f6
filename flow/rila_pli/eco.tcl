# Top-level ECO (not yet run)

# This stage changes a routed top and is not part of the flow through placement. Intended
# steps: read the routed database with sign-off's parasitics of each corner (read_spef -corner),
# remove the fillers, start an incremental global route, make the edits by repair_timing or by
# hand with the unchanged cells locked, detailed_placement, odb::dbWire_destroy on every net
# whose pins changed or moved, end the incremental route, detailed_route, then fill and
# global_connect. The lanes stay locked, and their straps keep the landing pitch of pdn.tcl.

source [file join [file dirname [info script]] setup.tcl]
error "eco.tcl: the ECO stage is not written yet"
