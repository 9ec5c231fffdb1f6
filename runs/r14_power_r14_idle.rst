Power of lane 1.4 idle
======================

Run folder ``build/signoff/pli_lane_r14_idle``, 4440 ns of activity, ``power_mw`` 13.60 mW. Written by ``scripts/power_breakdown.py``.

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
     - 0.000
     - 
     - 
     - 0.000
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
     - 0.000
     - 
     - 
     - 0.000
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
     - 0.000
     - 
     - 
     - 0.000
   * - u_skip_table.u_macro: other pins and leakage
     - 
     - 0.000
     - 0.000
     - 0.129
     - 0.129
   * - clock tree buffers
     - 284
     - 0.603
     - 0.800
     - 0.002
     - 1.405
   * - skip search (u_walker)
     - 688
     - 0.594
     - 0.000
     - 0.003
     - 0.597
   * - fill (u_fill)
     - 1368
     - 0.468
     - 0.000
     - 0.004
     - 0.472
   * - head compare (u_head)
     - 1635
     - 0.318
     - 0.003
     - 0.006
     - 0.327
   * - logic and repair buffers (flat netlist)
     - 15451
     - 0.017
     - 0.113
     - 0.036
     - 0.166
   * - decoder (u_decoder)
     - 727
     - 0.132
     - 0.000
     - 0.002
     - 0.134
   * - BIST collar (u_bist and its port registers)
     - 41
     - 0.060
     - 0.000
     - 0.000
     - 0.060
   * - lane port registers
     - 19
     - 0.027
     - 0.000
     - 0.000
     - 0.027
   * - hold buffers
     - 5306
     - 0.002
     - 0.000
     - 0.009
     - 0.012
   * - SRAM wrappers (capture and read flags)
     - 203
     - 0.009
     - 0.000
     - 0.001
     - 0.009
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
     - 13.597

Macro clock pins
----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edges per cycle
     - Clock-pin power (mW)
     - Enable duty
   * - u_buf_hi.u_macro.wclk
     - 0.000
     - 0.000
     - wen_in 0.000
   * - u_buf_hi.u_macro.rclk
     - 0.000
     - 0.000
     - ren_in 0.000
   * - u_buf_lo.u_macro.wclk
     - 0.000
     - 0.000
     - wen_in 0.000
   * - u_buf_lo.u_macro.rclk
     - 0.000
     - 0.000
     - ren_in 0.000
   * - u_skip_table.u_macro.clk
     - 0.000
     - 0.000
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
   * - u_fill.fill_data_q
     - 256
     - 0.367
     - 0.0000
   * - u_walker.window
     - 72
     - 0.103
     - 0.0000
   * - u_walker.breq_data
     - 48
     - 0.083
     - 0.0000
   * - u_head.head_id
     - 32
     - 0.054
     - 0.0000
   * - u_head.strm_id
     - 32
     - 0.054
     - 0.0000
   * - u_decoder.slot_done
     - 32
     - 0.046
     - 0.0000
   * - u_head.lane_cand_id
     - 32
     - 0.046
     - 0.0000
   * - u_head.select_id
     - 32
     - 0.046
     - 0.0000
   * - u_fill.fill_word
     - 28
     - 0.042
     - 0.0000
   * - u_walker.word_dec
     - 28
     - 0.042
     - 0.0000
   * - u_walker.word_req
     - 28
     - 0.040
     - 0.0000
   * - u_walker.entry_req
     - 28
     - 0.040
     - 0.0000
   * - u_walker.entry_dec
     - 28
     - 0.040
     - 0.0000
   * - u_decoder.slot_offset
     - 28
     - 0.040
     - 0.0000
   * - u_walker.search_lo
     - 28
     - 0.040
     - 0.0000
   * - u_walker.search_hi
     - 28
     - 0.040
     - 0.0000
   * - u_walker.outstanding
     - 24
     - 0.035
     - 0.0000
   * - u_fill.skip_entry
     - 24
     - 0.034
     - 0.0000
   * - u_decoder.slot_word
     - 20
     - 0.029
     - 0.0000
   * - u_head.next_mask
     - 16
     - 0.024
     - 0.0000
   * - u_head.window_mask
     - 16
     - 0.023
     - 0.0000
   * - u_walker.state
     - 12
     - 0.017
     - 0.0000
   * - u_walker.guard
     - 12
     - 0.017
     - 0.0000
   * - bist_addr_q
     - 8
     - 0.011
     - 0.0000
   * - u_bist.addr_q
     - 8
     - 0.011
     - 0.0000
   * - 125 other groups
     - 3739
     - 0.279
     - 
   * - All flops
     - 4639
     - 1.605
     - 

