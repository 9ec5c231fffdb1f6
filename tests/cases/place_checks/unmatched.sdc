# Lane constraints with one that matches nothing

source constraints/pli_lane.sdc

# Name a port that the lane lacks
set_false_path -from [get_ports cand_idx*]
