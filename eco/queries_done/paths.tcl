# Slack of the paths that the change touches

source [file join [file dirname [info script]] .. .. flow rila_pli setup.tcl]

set design [flow_setting ECO_PATHS_DB $results/rila_pli.final.odb]
set parasitics [flow_setting ECO_PATHS_SPEF $results/rila_pli.final.spef]
set out [flow_setting ECO_PATHS_OUT $reports/eco1.paths.txt]

# Read a final top with its extracted wires at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lane_views/pli_lane_$corner.lib
}
read_db $design
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}

# Report the worst setup and hold slack of each group
set file [open $out w]
puts $file "design $design"
foreach {group kind pattern} {
  read_registers to u_ring_regs.rdata_q*
  ring_answer to u_ring_node.out_q*
  ring_access to u_ring_node.addr_q*
  ring_request to u_ring_node.req_q*
  count_registers to u_ring_regs.queries_done_q*
  count_registers from u_ring_regs.queries_done_q*
  reset_sync from u_core_rst.sync_q*
  result_ready from res_ready
  result_valid to res_valid
} {
  if {$kind eq "to"} {
    set points [concat [get_pins -quiet $pattern/D] [get_ports -quiet $pattern]]
  } else {
    set points [concat [get_pins -quiet $pattern/CLK] [get_ports -quiet $pattern]]
  }
  if {![llength $points]} {
    puts $file [format "%-16s %-4s %-30s none" $group $kind $pattern]
    continue
  }
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -$kind $points -path_delay max -corner $corner -sort_by_slack -group_path_count 100] 0] slack]
    set hold [get_property [lindex [find_timing_paths -$kind $points -path_delay min -corner $corner -sort_by_slack -group_path_count 100] 0] slack]
    puts $file [format "%-16s %-4s %-30s %-4s setup %7.1f ps, hold %7.1f ps" $group $kind $pattern $corner $setup $hold]
  }
}
close $file
puts "paths: wrote $out"
