Power of lane 1.2 idle
======================

Run folder ``build/signoff/pli_lane_r12_idle``, 4440 ns of activity, ``power_mw`` 34.88 mW. Written by ``scripts/power_breakdown.py``.

By part
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - u_buf_hi.u_macro (fakeregfile_128x64): stated
     - 
     - 
     - 
     - 
     - 3.000
   * - u_buf_hi.u_macro: clock pins
     - 1
     - 6.059
     - 
     - 
     - 6.059
   * - u_buf_hi.u_macro: other pins and leakage
     - 
     - 0.000
     - 0.000
     - 0.129
     - 0.129
   * - u_buf_lo.u_macro (fakeregfile_128x64): stated
     - 
     - 
     - 
     - 
     - 3.000
   * - u_buf_lo.u_macro: clock pins
     - 1
     - 6.059
     - 
     - 
     - 6.059
   * - u_buf_lo.u_macro: other pins and leakage
     - 
     - 0.000
     - 0.000
     - 0.129
     - 0.129
   * - u_skip_table.u_macro (fakeram_256x64): stated
     - 
     - 
     - 
     - 
     - 4.000
   * - u_skip_table.u_macro: clock pins
     - 1
     - 3.029
     - 
     - 
     - 3.029
   * - u_skip_table.u_macro: other pins and leakage
     - 
     - 0.000
     - 0.000
     - 0.129
     - 0.129
   * - clock tree buffers
     - 94
     - 0.622
     - 1.865
     - 0.000
     - 2.487
   * - head compare (u_head)
     - 1621
     - 2.338
     - 0.003
     - 0.004
     - 2.345
   * - fill (u_fill)
     - 1364
     - 1.962
     - 0.000
     - 0.004
     - 1.965
   * - decoder (u_decoder)
     - 719
     - 1.038
     - 0.000
     - 0.002
     - 1.040
   * - skip search (u_walker)
     - 680
     - 0.982
     - 0.000
     - 0.002
     - 0.984
   * - SRAM wrappers (capture and read flags)
     - 195
     - 0.280
     - 0.000
     - 0.001
     - 0.281
   * - logic and repair buffers (flat netlist)
     - 19657
     - 0.018
     - 0.103
     - 0.036
     - 0.158
   * - BIST collar (u_bist and its port registers)
     - 41
     - 0.059
     - 0.000
     - 0.000
     - 0.059
   * - lane port registers
     - 19
     - 0.027
     - 0.000
     - 0.000
     - 0.027
   * - hold buffers
     - 1151
     - 0.001
     - 0.000
     - 0.002
     - 0.004
   * - spare islands
     - 500
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - fill and taps
     - 133958
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 160002
     - 
     - 
     - 
     - 34.885

Macro clock pins
----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edges per cycle
     - Clock-pin power (mW)
     - Enable duty
   * - u_buf_hi.u_macro.wclk
     - 1.001
     - 3.029
     - wen_in 0.000
   * - u_buf_hi.u_macro.rclk
     - 1.001
     - 3.029
     - ren_in 0.000
   * - u_buf_lo.u_macro.wclk
     - 1.001
     - 3.029
     - wen_in 0.000
   * - u_buf_lo.u_macro.rclk
     - 1.001
     - 3.029
     - ren_in 0.000
   * - u_skip_table.u_macro.clk
     - 1.001
     - 3.029
     - ce_in 0.000, we_in 0.000

Register groups
---------------

The 25 groups of most power. Output toggles are per cycle and per flop.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Power (mW)
     - Output toggles
   * - u_fill.beat_data
     - 1024
     - 1.474
     - 0.0000
   * - u_head.window_id
     - 512
     - 0.738
     - 0.0000
   * - u_head.next_id
     - 512
     - 0.737
     - 0.0000
   * - u_head.queue_id
     - 256
     - 0.368
     - 0.0000
   * - u_fill.fill_data_q
     - 256
     - 0.368
     - 0.0000
   * - u_decoder.low_word
     - 128
     - 0.185
     - 0.0000
   * - u_head.target_id
     - 128
     - 0.185
     - 0.0000
   * - u_decoder.prefix_sum
     - 128
     - 0.184
     - 0.0000
   * - u_decoder.extract_delta
     - 128
     - 0.184
     - 0.0000
   * - u_decoder.base
     - 128
     - 0.184
     - 0.0000
   * - u_walker.prev_last
     - 128
     - 0.184
     - 0.0000
   * - u_walker.window
     - 72
     - 0.104
     - 0.0000
   * - u_walker.next_offset
     - 72
     - 0.104
     - 0.0000
   * - u_skip_table.rdata_q
     - 64
     - 0.092
     - 0.0000
   * - u_buf_lo.rdata_q
     - 64
     - 0.092
     - 0.0000
   * - u_buf_hi.rdata_q
     - 64
     - 0.092
     - 0.0000
   * - u_walker.breq_data
     - 48
     - 0.069
     - 0.0000
   * - u_decoder.job_offset
     - 32
     - 0.049
     - 0.0000
   * - u_decoder.slot_done
     - 32
     - 0.046
     - 0.0000
   * - u_walker.count_q
     - 32
     - 0.046
     - 0.0000
   * - u_decoder.job_mask
     - 32
     - 0.046
     - 0.0000
   * - u_head.lane_cand_id
     - 32
     - 0.046
     - 0.0000
   * - u_head.strm_id
     - 32
     - 0.046
     - 0.0000
   * - u_head.head_id
     - 32
     - 0.046
     - 0.0000
   * - u_head.select_id
     - 32
     - 0.046
     - 0.0000
   * - 125 other groups
     - 671
     - 0.985
     - 
   * - All flops
     - 4639
     - 6.703
     - 

