# Lane partition settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set block_name pli_lane
set results [flow_setting RESULTS build/pli_lane]
set reports $results/reports
file mkdir $reports
set sdc [flow_setting SDC_FILE constraints/pli_lane.sdc]
set mode [flow_setting SIGNOFF_MODE func]
set synth_netlist [flow_setting SYNTH_NETLIST $results/pli_lane.synth.v]

# Outline
# The placed cells and macros fill 54% of a 57.83 x 158.22 um core. The lane is made tall and
# narrow enough that eight of them, the channels and the spine give a strip of 3.6:1.
set core_rows [flow_setting LANE_CORE_ROWS 586]
set core_sites [flow_setting LANE_CORE_SITES 1071]
set core_margin 0.54
set utilization_target 0.54

# Macro column on the outer (west) edge
# From south to north: the skip table beside the fill and request ports, then the two buffer
# halves toward the decoder and the head registers. MY turns the pins on each macro's left edge
# east, toward the logic.
set macro_column {
  skip_table fakeram_256x64     {}
  buffer_low fakeregfile_128x64 {*lo*}
  buffer_high fakeregfile_128x64 {*hi*}
}
set macro_orientation MY
set macro_gap 2.16
set macro_halo 1.08

# Supplies
# M1 and M2 rails under M5 straps at a 5.4 um pitch, where the top lands every 5.4 um along each
# strap. The straps are 0.312 um wide because the register files' 3 mW reach their M4 pins only
# through the two straps that cross each of them. At 0.12 um the drop at their pins was 1.14%
# against the lane's 0.5% with landings 10.8 um apart, and 0.66% with either change alone.
set strap_width [flow_setting LANE_STRAP_WIDTH 0.312]
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Signal pins by interface, north and south edges only
# South faces the fabric side of the spine (fill, block requests), the BIST bus and the clock
# and test pins. North faces the candidate tree and the merge network.
set pin_groups {
  bottom clock_reset {clk rst_n lane_id*}
  bottom fill        {fill_*}
  bottom request     {breq_*}
  bottom bist        {bist_*}
  bottom test        {test_mode scan_en mbist_en scan_in* scan_out*}
  top    command     {cmd_*}
  top    candidate   {cand_*}
  top    head        {head_*}
  top    stream      {strm_*}
}

# Taps
set tap_distance 25

# Placement
set place_density [flow_setting PLACE_DENSITY 0.70]

# Capture registers beside the read pins
# Each band holds eight bits level with their pins and is sized for its cells at 60% of its area,
# so the placer can still order them by pin.
set capture_wrappers {u_skip_table u_buf_lo u_buf_hi}
set capture_band_bits 8
set capture_fill 0.6

# Scan
set scan_chains 8
set scan_longest 700
set scan_band 2.16
