{
  "top": "rila_pli",
  "files": [
    "build/r15_src/rtl/pli_pkg.sv",
    "build/r15_src/rtl/pli_bist_ctrl.sv",
    "build/r15_src/rtl/pli_bitonic_merge.sv",
    "build/r15_src/rtl/pli_breq_arb.sv",
    "build/r15_src/rtl/pli_cand_tree.sv",
    "build/r15_src/rtl/pli_clock_gate.sv",
    "build/r15_src/rtl/pli_fill_dist.sv",
    "build/r15_src/rtl/pli_lane.sv",
    "build/r15_src/rtl/pli_lane_bist.sv",
    "build/r15_src/rtl/pli_lane_decoder.sv",
    "build/r15_src/rtl/pli_lane_fill.sv",
    "build/r15_src/rtl/pli_lane_head.sv",
    "build/r15_src/rtl/pli_lane_walker.sv",
    "build/r15_src/rtl/pli_merge_bank.sv",
    "build/r15_src/rtl/pli_merge_credit.sv",
    "build/r15_src/rtl/pli_merge_net.sv",
    "build/r15_src/rtl/pli_merge_output.sv",
    "build/r15_src/rtl/pli_merge_unit.sv",
    "build/r15_src/rtl/pli_reset_sync.sv",
    "build/r15_src/rtl/pli_result_arb.sv",
    "build/r15_src/rtl/pli_ring_node.sv",
    "build/r15_src/rtl/pli_ring_regs.sv",
    "build/r15_src/rtl/pli_seq.sv",
    "build/r15_src/rtl/pli_skid.sv",
    "build/r15_src/rtl/pli_sram_sp256x64.sv",
    "build/r15_src/rtl/pli_sram_tp128x64.sv",
    "build/r15_src/rtl/pli_sync.sv",
    "build/r15_src/rtl/rila_pli.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rila_pli_tb",
    "files": [
      "build/r15_src/tb/pli_model_pkg.sv",
      "build/r15_src/tb/pli_bench_pkg.sv",
      "build/r15_src/tb/pli_fabric_bfm.sv",
      "build/r15_src/tb/pli_host_bfm.sv",
      "build/r15_src/tb/pli_ring_bfm.sv",
      "build/r15_src/tb/rila_pli_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r15_src/tb/pli_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pli_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rila_pli.sdc"
    ]
  },
  "goal": {
    "figure": "bench_union_ids_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
