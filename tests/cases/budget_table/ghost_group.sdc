# Lane port groups with one that names no port of the lane

# Reset and identity
lane_budget $outside $budget [get_ports {rst_n lane_id[*]}] {}

# Slot command
lane_budget $outside $budget [get_ports {cmd_valid cmd_start cmd_slot[*] cmd_union cmd_mask[*]}] [get_ports cmd_quiet*]

# Head and candidate
lane_budget $outside $budget [get_ports cand_*] [get_ports head_*]

# Union stream
lane_budget $outside $budget [get_ports strm_credit] [get_ports {strm_valid strm_end strm_id[*]}]

# Fill
lane_budget $outside $budget [get_ports {fill_valid fill_slot[*] fill_kind fill_last fill_data[*]}] [get_ports {fill_credit fill_drop}]

# Block request
lane_budget $outside $budget [get_ports breq_credit] [get_ports {breq_valid breq_data[*]}]

# BIST bus
lane_budget $outside $budget [get_ports {bist_valid bist_write bist_addr[*] bist_invert bist_checker bist_clear}] [get_ports bist_fail*]

# Scan chains
lane_budget $outside $budget [get_ports scan_in*] [get_ports scan_out*]

# Stop bus
lane_budget $outside $budget [get_ports stop_*] {}
