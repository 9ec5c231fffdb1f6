# Lane partition constraints, release 1.5

# Read the constraints of release 1.4
source [file join [file dirname [info script]] pli_lane_r14.sdc]

# Port events of the request and fill ports
# Budgeted as every other lane input
lane_budget $outside $budget \
  [get_ports {fabric_request fabric_request_lane[*] fabric_request_slot[*] fabric_beat fabric_beat_lane[*] fabric_beat_slot[*] fabric_beat_last}] {}
