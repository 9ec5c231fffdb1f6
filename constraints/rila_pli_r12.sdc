# Engine top constraints, release 1.2

# Read the released constraints of the mode
source [file join [file dirname [info script]] rila_pli.sdc]

# Budget scan_en as the scan chains, west
# The budget is set in every mode, so that a session that reads the modes in turn ends each one
# with the same constraints. Outside capture the released file's case analysis holds the port.
port_budget $outside [expr {$test ? 3000.0 : 88.8}] [get_ports scan_en] {}

# Time scan_en in capture
# The released file holds scan_en at 0 in capture too, so the switch from shift was never timed.
# Without the case analysis, its path to every SE pin, the lanes' included, is timed against the
# capture edge.
if {$mode eq "capture"} {
  unset_case_analysis [get_ports scan_en]
}
