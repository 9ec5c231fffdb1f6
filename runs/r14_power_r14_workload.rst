Power of lane 1.4 at the workload
=================================

Run folder ``build/signoff/pli_lane_r14``, 9666 ns of activity, ``power_mw`` 15.39 mW. Written by ``scripts/power_breakdown.py``.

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
     - 0.376
     - 
     - 
     - 0.376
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
     - 0.376
     - 
     - 
     - 0.376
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
     - 0.134
     - 
     - 
     - 0.134
   * - u_skip_table.u_macro: other pins and leakage
     - 
     - 0.000
     - 0.000
     - 0.129
     - 0.129
   * - clock tree buffers
     - 284
     - 0.653
     - 0.869
     - 0.002
     - 1.524
   * - logic and repair buffers (flat netlist)
     - 15451
     - 0.190
     - 0.391
     - 0.029
     - 0.610
   * - skip search (u_walker)
     - 688
     - 0.581
     - 0.000
     - 0.003
     - 0.585
   * - fill (u_fill)
     - 1368
     - 0.479
     - 0.005
     - 0.004
     - 0.488
   * - head compare (u_head)
     - 1635
     - 0.428
     - 0.021
     - 0.007
     - 0.455
   * - decoder (u_decoder)
     - 727
     - 0.228
     - 0.008
     - 0.002
     - 0.238
   * - hold buffers
     - 5306
     - 0.058
     - 0.017
     - 0.006
     - 0.081
   * - BIST collar (u_bist and its port registers)
     - 41
     - 0.060
     - 0.000
     - 0.000
     - 0.060
   * - SRAM wrappers (capture and read flags)
     - 203
     - 0.037
     - 0.004
     - 0.001
     - 0.041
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
     - 134135
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 160360
     - 
     - 
     - 
     - 15.389

Macro clock pins
----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edges per cycle
     - Clock-pin power (mW)
     - Enable duty
   * - u_buf_hi.u_macro.wclk
     - 0.026
     - 0.078
     - wen_in 0.026
   * - u_buf_hi.u_macro.rclk
     - 0.098
     - 0.298
     - ren_in 0.098
   * - u_buf_lo.u_macro.wclk
     - 0.026
     - 0.078
     - wen_in 0.026
   * - u_buf_lo.u_macro.rclk
     - 0.098
     - 0.298
     - ren_in 0.098
   * - u_skip_table.u_macro.clk
     - 0.044
     - 0.134
     - ce_in 0.044, we_in 0.035

Register groups
---------------

The 25 groups of most power. Output toggles are per cycle and per flop.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Power (mW)
     - Output toggles
   * - u_fill.fill_data_q
     - 256
     - 0.356
     - 0.0291
   * - u_walker.window
     - 72
     - 0.103
     - 0.0000
   * - u_walker.breq_data
     - 48
     - 0.082
     - 0.0003
   * - u_head.head_id
     - 32
     - 0.061
     - 0.1066
   * - u_head.strm_id
     - 32
     - 0.055
     - 0.0290
   * - u_head.select_id
     - 32
     - 0.052
     - 0.1066
   * - u_head.lane_cand_id
     - 32
     - 0.050
     - 0.0558
   * - u_decoder.slot_done
     - 32
     - 0.045
     - 0.0071
   * - u_walker.search_lo
     - 28
     - 0.040
     - 0.0000
   * - u_walker.search_hi
     - 28
     - 0.040
     - 0.0000
   * - u_fill.fill_word
     - 28
     - 0.040
     - 0.0018
   * - u_walker.word_dec
     - 28
     - 0.040
     - 0.0004
   * - u_walker.entry_dec
     - 28
     - 0.039
     - 0.0003
   * - u_walker.entry_req
     - 28
     - 0.039
     - 0.0003
   * - u_decoder.slot_offset
     - 28
     - 0.039
     - 0.0102
   * - u_walker.word_req
     - 28
     - 0.039
     - 0.0004
   * - u_fill.skip_entry
     - 24
     - 0.034
     - 0.0029
   * - u_walker.outstanding
     - 24
     - 0.034
     - 0.0005
   * - u_head.next_id
     - 512
     - 0.033
     - 0.0029
   * - u_fill.beat_data
     - 1024
     - 0.031
     - 0.0011
   * - u_head.queue_id
     - 256
     - 0.031
     - 0.0061
   * - u_decoder.slot_word
     - 20
     - 0.028
     - 0.0022
   * - u_head.window_id
     - 512
     - 0.026
     - 0.0029
   * - u_head.next_mask
     - 16
     - 0.023
     - 0.0205
   * - u_head.window_mask
     - 16
     - 0.023
     - 0.0430
   * - 125 other groups
     - 1475
     - 0.483
     - 
   * - All flops
     - 4639
     - 1.866
     - 

