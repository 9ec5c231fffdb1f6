# Gates of release 1.3's change, from 1.2's spare islands

# Spare gates and the nets on their pins
# u_ring_node.reply_q takes its old next state ANDed with an address of 0x00 to 0x07
# (eco1_net_269 is NOR of ring_in[7:3]). u_ring_node.out_q[9], the high status bit of an owned
# header, takes its old next state ORed with the live reset, the owned header (eco1_net_18) and an
# address of 0x08 to 0xFF (eco1_net_19 is OR of ring_in[7:3]); the AOI21 and its inverter make that OR.
set patch_gates {
  spare_i09_and2_0 {A eco1_net_312 B eco1_net_269 Y r13_reply_next}
  spare_i06_and2_0 {A eco1_net_2 B eco1_net_18 Y r13_owned}
  spare_i06_aoi21_0 {A1 r13_owned A2 eco1_net_19 B eco1_net_240 Y r13_status_high_n}
  spare_i06_inv_x1_0 {A r13_status_high_n Y r13_status_high}
}

# Sinks that leave their old driver
set patch_sinks {
  {u_ring_node.reply_q$_DFF_P_} D r13_reply_next
  {u_ring_node.out_q[9]$_DFF_P_} D r13_status_high
}

# Nets laid anew with their pins unchanged
set patch_reroute {net16066}
