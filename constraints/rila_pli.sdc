# Engine top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture}} {
  error "rila_pli.sdc: unknown mode '$mode'"
}
set test [expr {$mode in {shift capture}}]

# Define the core clock, in ps
set period [expr {$test ? 10000.0 : 888.8}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the ring clock
set ring_period [expr {$test ? 10000.0 : 4000.0}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold the mode pins
set test_mode_value [expr {$test ? 1 : 0}]
set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]
set mbist_en_value [expr {$mode eq "mbist" ? 1 : 0}]
# test_mode is static: 1 in shift and capture, where it opens the clock gates and the reset synchronizers
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static: 1 in shift only
set_case_analysis $scan_en_value [get_ports scan_en]
# mbist_en is static: 1 in mbist only, where it turns the macro inputs to the BIST bus
set_case_analysis $mbist_en_value [get_ports mbist_en]

# Set drivers and loads, in fF
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the typical-only macro views inside the lanes further
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Budget the time outside the engine, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

proc port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Query command, north
port_budget $outside [expr {$test ? 3000.0 : 320.0}] \
  [get_ports {qcmd_valid qcmd_data[*]}] [get_ports qcmd_ready]

# Results, north
port_budget $outside [expr {$test ? 3000.0 : 445.0}] \
  [get_ports res_ready] [get_ports {res_valid res_id[*] res_mask[*] res_slot[*] res_last}]

# Fill, south
port_budget $outside [expr {$test ? 3000.0 : 400.0}] \
  [get_ports {fill_valid fill_data[*] fill_lane[*] fill_slot[*] fill_kind fill_last}] [get_ports fill_ready]

# Block request, south
port_budget $outside [expr {$test ? 3000.0 : 355.0}] \
  [get_ports breq_ready] [get_ports {breq_valid breq_data[*]}]

# Register ring, west
port_budget $ring_outside [expr {$test ? 3000.0 : 2000.0}] \
  [get_ports ring_in*] [get_ports ring_out*]

# Scan chains, west
# The scan pins are static in func and mbist, where the tester does not drive them. They stay
# timed there with a tenth of the period outside, which leaves the rest for the 590 um wire
# across the strip to the far lanes. A budget of 0 is refused, since a port must keep some time
# outside.
port_budget $outside [expr {$test ? 3000.0 : 88.8}] \
  [get_ports scan_in*] [get_ports scan_out*]

# Asynchronous resets
# rst_n and ring_rst_n assert at once through the synchronizers' clear pins and the output gates
# behind them, and release through two flops. Each is bounded rather than timed against a clock:
# one period of its own clock, and 7.0 ns of the tester's 10 ns in the scan modes. The bound
# includes the output budget where the assertion reaches a port (ring_out, the ready and valid
# outputs).
set reset_bound [expr {$test ? 7000.0 : 888.8}]
set ring_reset_bound [expr {$test ? 7000.0 : 4000.0}]
# rst_n is asynchronous: its paths are bounded, not clocked
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# rst_n is asynchronous: a hold check against clk has no meaning
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous: its paths are bounded, not clocked
set_max_delay -ignore_clock_latency $ring_reset_bound -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous: a hold check against ring_clk has no meaning
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# In func and mbist the ring clock is asynchronous to clk. Every crossing is a two-flop
# synchronizer or a word held stable under a synchronized request, so its path is bounded to one
# core period, which keeps a held word ahead of its request. In shift and capture both clocks
# come from the tester in phase and the chains cross through a lockup latch, so the crossings are
# timed as ordinary paths there.
if {!$test} {
  # clk to ring_clk is asynchronous: bounded to one core period
  set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks ring_clk]
  # clk to ring_clk is asynchronous: no hold relation between the clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # ring_clk to clk is asynchronous: bounded to one core period
  set_max_delay -ignore_clock_latency 888.8 -from [get_clocks ring_clk] -to [get_clocks clk]
  # ring_clk to clk is asynchronous: no hold relation between the clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
