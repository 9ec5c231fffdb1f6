# Lane partition constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture}} {
  error "pli_lane.sdc: unknown mode '$mode'"
}
set test [expr {$mode in {shift capture}}]

# Define the core clock, in ps
set period [expr {$test ? 10000.0 : 888.8}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the mode pins
set test_mode_value [expr {$test ? 1 : 0}]
set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]
set mbist_en_value [expr {$mode eq "mbist" ? 1 : 0}]
# test_mode is static: 1 in shift and capture, else 0
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static: 1 in shift only
set_case_analysis $scan_en_value [get_ports scan_en]
# mbist_en is static: 1 in mbist only, where it turns the macro inputs to the BIST bus
set_case_analysis $mbist_en_value [get_ports mbist_en]

# Set drivers and loads, in fF
set_load 4.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the typical-only macro views further
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Budget the time outside the lane, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$test ? 3000.0 : 577.7}]

proc lane_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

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
