# Lane partition constraints, release 1.4

# Read the constraints of release 1.2
source [file join [file dirname [info script]] pli_lane_r12.sdc]
