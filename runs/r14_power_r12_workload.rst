Power of lane 1.2 at the workload
=================================

Run folder ``build/signoff/pli_lane_r12``, 9602 ns of activity, ``power_mw`` 35.29 mW. Written by ``scripts/power_breakdown.py``.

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
     - 0.002
     - 0.001
     - 0.129
     - 0.132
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
     - 0.002
     - 0.001
     - 0.129
     - 0.132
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
     - 2.284
     - 0.023
     - 0.004
     - 2.312
   * - fill (u_fill)
     - 1364
     - 1.842
     - 0.012
     - 0.004
     - 1.858
   * - decoder (u_decoder)
     - 719
     - 1.015
     - 0.010
     - 0.002
     - 1.027
   * - skip search (u_walker)
     - 680
     - 0.958
     - 0.000
     - 0.002
     - 0.960
   * - logic and repair buffers (flat netlist)
     - 19657
     - 0.203
     - 0.472
     - 0.029
     - 0.704
   * - SRAM wrappers (capture and read flags)
     - 195
     - 0.272
     - 0.003
     - 0.001
     - 0.275
   * - BIST collar (u_bist and its port registers)
     - 41
     - 0.059
     - 0.000
     - 0.000
     - 0.059
   * - hold buffers
     - 1151
     - 0.031
     - 0.008
     - 0.001
     - 0.040
   * - lane port registers
     - 19
     - 0.027
     - 0.000
     - 0.000
     - 0.027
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
     - 35.288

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
     - wen_in 0.026
   * - u_buf_hi.u_macro.rclk
     - 1.001
     - 3.029
     - ren_in 0.099
   * - u_buf_lo.u_macro.wclk
     - 1.001
     - 3.029
     - wen_in 0.026
   * - u_buf_lo.u_macro.rclk
     - 1.001
     - 3.029
     - ren_in 0.099
   * - u_skip_table.u_macro.clk
     - 1.001
     - 3.029
     - ce_in 0.044, we_in 0.036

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
     - 1.374
     - 0.0011
   * - u_head.window_id
     - 512
     - 0.714
     - 0.0029
   * - u_head.next_id
     - 512
     - 0.714
     - 0.0029
   * - u_fill.fill_data_q
     - 256
     - 0.363
     - 0.0293
   * - u_head.queue_id
     - 256
     - 0.361
     - 0.0061
   * - u_decoder.extract_delta
     - 128
     - 0.186
     - 0.0119
   * - u_decoder.prefix_sum
     - 128
     - 0.186
     - 0.0147
   * - u_head.target_id
     - 128
     - 0.180
     - 0.0040
   * - u_decoder.base
     - 128
     - 0.178
     - 0.0029
   * - u_walker.prev_last
     - 128
     - 0.177
     - 0.0002
   * - u_decoder.low_word
     - 128
     - 0.176
     - 0.0211
   * - u_walker.window
     - 72
     - 0.104
     - 0.0000
   * - u_walker.next_offset
     - 72
     - 0.102
     - 0.0001
   * - u_buf_lo.rdata_q
     - 64
     - 0.091
     - 0.0376
   * - u_buf_hi.rdata_q
     - 64
     - 0.090
     - 0.0366
   * - u_skip_table.rdata_q
     - 64
     - 0.089
     - 0.0012
   * - u_walker.breq_data
     - 48
     - 0.068
     - 0.0003
   * - u_head.lane_cand_id
     - 32
     - 0.053
     - 0.0552
   * - u_head.select_id
     - 32
     - 0.051
     - 0.1063
   * - u_head.head_id
     - 32
     - 0.051
     - 0.1063
   * - u_decoder.job_offset
     - 32
     - 0.051
     - 0.0529
   * - u_head.strm_id
     - 32
     - 0.047
     - 0.0292
   * - u_decoder.job_mask
     - 32
     - 0.045
     - 0.0008
   * - u_decoder.slot_done
     - 32
     - 0.045
     - 0.0072
   * - u_walker.count_q
     - 32
     - 0.045
     - 0.0001
   * - 125 other groups
     - 671
     - 0.974
     - 
   * - All flops
     - 4639
     - 6.517
     - 

