# Lane constraints with the candidate inputs left untimed

source constraints/pli_lane.sdc

# Take the budget off the candidate inputs
unset_input_delay -clock clk [get_ports cand_*]
