# Top-level settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set block_name rila_pli
set results [flow_setting RESULTS build/rila_pli]
set reports $results/reports
file mkdir $reports
set sdc [flow_setting SDC_FILE constraints/rila_pli.sdc]
set mode [flow_setting SIGNOFF_MODE func]
set synth_netlist [flow_setting SYNTH_NETLIST $results/rila_pli.synth.v]

# Lane views
set lane_master pli_lane
set lane_views [flow_setting LANE_VIEWS build/pli_lane/views]
set lane_lef [flow_setting LANE_LEF $lane_views/pli_lane.lef]
set lane_lib [flow_setting LANE_LIB $lane_views/pli_lane_slow.lib]

# Lane number of an instance name
# The lanes are named u_laneN, or g_lane[N].g_built.u_lane where a generate loop builds them.
proc lane_index {name} {
  if {[regexp {^u_lane([0-9]+)$} $name -> index]} {
    return $index
  }
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.g_built\.u_lane$} $name -> index]} {
    return $index
  }
  return ""
}

# Strip, west to east
# The lane's width and height come from its LEF. The core is as tall as the lane, rounded up
# to whole rows, so standard cells sit only in the west-end region, the channels and the spine.
# The west-end region reaches the die's edge, and the other three edges keep a margin.
# The west-end region and the channels are 5 and 8 um rather than 10, because the lane grew to
# 59.4 um and the strip must stay within a ratio of 3.8. With the top's registers held in the
# spine they hold only the ring node, the test-pin buffers and repeaters.
set strip_margin 2.0
set west_region 5.0
set channel 8.0
set spine_gap 10.0
set spine 40.0
set lane_halo 1.08
set west_lanes {0 1 2 3}
set east_lanes {4 5 6 7}
set west_orientation R0
set east_orientation MY

# Routing
# The lanes route on M1 to M5, so the top's long wires cross them on M6 and M7.
set signal_layers M2-M7
set clock_layers M4-M7

# Signal pins by interface
# Pins on the north and south edges stand over the spine, where their port registers are. The
# clock and core reset enter at the spine's centre on the south edge. The east edge has none.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_layer M7
set pin_groups {
  top    spine command  {qcmd_*}
  top    spine result   {res_*}
  bottom spine fill     {fill_*}
  bottom spine request  {breq_*}
  left   edge  ring     {ring_*}
  left   edge  test     {test_mode scan_en mbist_en scan_in* scan_out*}
}
set clock_pins {clk rst_n}
set clock_pin_pitch 1.28

# Supplies
# Standard-cell areas: M1 and M2 rails under M5 straps, as in the lane. Over everything: M8 at
# 0.544 um and M9 at 1.6 um. Each M8 pair crosses every lane strap, so the M8 pitch is the landing
# pitch on the lanes' M5 straps and must stay at 20 um or less. At 5.4 um rather than 10.8 it
# halves the strap length that feeds each register file, which the lane's drop needs. Each via
# stack to a lane strap is as tall as its M8 strap and closes the M6 tracks under it. At this pitch
# 1.6 um straps closed 59% of the M6 tracks over the lanes and global routing overflowed on 1,100
# edges, and 0.8 um straps still overflowed on 38 edges at the lanes' strap columns by the spine.
set rail_width 0.018
set cell_strap_width 0.12
set cell_strap_spacing 0.072
set cell_strap_pitch 5.4
set cell_strap_offset 1.5
set landing_strap_width [flow_setting TOP_LANDING_STRAP_WIDTH 0.544]
set landing_pitch [flow_setting TOP_LANDING_PITCH 5.4]
# The first M8 strap lies 2.0 um above the lanes' south edge and the last 3.4 um below their north
# edge, so that no via stack closes the M6 tracks where the top's wires reach the lanes' pins.
# With the first at 1.35 um, global routing overflowed on 104 edges there beside the spine.
set landing_offset 2.0
set landing_columns [flow_setting TOP_LANDING_COLUMNS 2]
# Every M8 strap lands over a lane's macro column, within 21 um of its outer edge and from 18 to
# 145 um above its south edge, and every other one elsewhere.
set landing_column_reach 21.0
set landing_column_span {18.0 145.0}
set power_strap_width 1.6
set m9_pitch 10.8
set power_pin_layer M9

# Via cut pitches
# pdngen's default arrays break the kit's V6 spacing between M6 and M7 (0.078 um passes) and the
# V8 rule between M8 and M9 (0.114 um passes).
set stack_cut_pitch 0.078
set top_cut_pitch 0.114

# Taps
set tap_distance 25

# Placement
# Every register but those of the ring node and its reset synchronizer, and the logic that
# feeds them, is held in the spine. The ring node stays by its pins on the west edge.
set place_density [flow_setting PLACE_DENSITY 0.60]
set west_groups {u_ring_node.* u_ring_rst.*}

# Setup repair aims at zero slack. A 20 ps margin gained about 28 ps at placement but took the
# SLVT share to 33.6%, over the 28% that a level may hold.
set setup_margin 0

# Vt recovery after setup repair
# Any share above 0 gives back all spare slack, so the whole top returns to LVT where it can.
set vt_recover_percent 100

# Setup margin of the second repair
# At 80 ps the top kept 24.2% SLVT and -35.5 ps on global routes, against 21.9% and -58.7 ps at
# 40 ps (record "Top Vt recovery").
set route_margin 80

# Clock tree
# The clk trunk runs from the south pin over the lanes on M6 and M7, so its wires are priced there.
set clock_wire_layer M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
