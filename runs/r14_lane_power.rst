Lane power recovery of release 1.4
==================================

Release 1.4 gates the lane's clocks while its memories and registers have
nothing to do, as a new lane layout that 1.3's top takes unchanged. In the
development tree the new lane reaches 15.33 mW at the workload against
1.2's 35.29 mW (57% less), and 13.54 mW idle against 34.89 mW. It is not
signed off: its static drop and one port register's clock skew miss their
limits, and the top has not been run whole with it (`Still open`_).

Where the power went
--------------------

``scripts/power_breakdown.py`` splits a lane sign-off run's power by part,
by macro clock pin and by register group, and fails when the parts do not
add up to the run's ``power_mw`` (``make r14-power-breakdown-bad``). The
tables of 1.2's lane were committed before any change:
``runs/r14_power_r12_workload.rst`` (the sign-off run of ``pli_lane_r12``)
and ``runs/r14_power_r12_idle.rst`` (``signoff/pli_lane_r12_idle.toml``,
sign-off's power check over the quiet window of the bench's ``idle`` test,
285 to 4,725 ns, whose activity comes from a simulation of the final
netlist). The tables of 1.4 are ``runs/r14_power_r14_workload.rst`` and
``runs/r14_power_r14_idle.rst``.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.2 workload
     - 1.2 idle
     - 1.4 workload
     - 1.4 idle
   * - Macros, stated (4, 3 and 3 mW)
     - 10.000
     - 10.000
     - 10.000
     - 10.000
   * - Macro clock pins (five pins)
     - 15.147
     - 15.147
     - 0.886
     - 0.000
   * - Macro other pins and leakage
     - 0.392
     - 0.386
     - 0.393
     - 0.387
   * - Flops and gates of the units
     - 6.517
     - 6.702
     - 1.895
     - 1.626
   * - Clock tree buffers
     - 2.487
     - 2.487
     - 1.461
     - 1.344
   * - Logic, repair and hold buffers
     - 0.744
     - 0.162
     - 0.693
     - 0.179
   * - Lane in all (``power_mw``)
     - 35.29
     - 34.89
     - 15.33
     - 13.54

The macros' Liberty charges 1.345 pJ on each edge of each clock pin, so
1.2's five pins drew 3.03 mW each whether or not the macro was accessed.
At the workload the buffer halves write in 2.6% and read in 9.8% of
cycles, and the skip table is enabled in 4.4%. Gated, those pins drew
0.886 mW. That saving rests on the macros' abstract Liberty, which charges
an access's energy on every edge, so it is an estimate of the real
memories' saving. The flops' part is the kit's own clock-pin energy.

Gates
-----

``eco/lane_power/rtl.patch`` puts 42 instances of ``pli_clock_gate`` (the
kit's ICG cell) into copies of the lane RTL. 3,562 of the lane's 4,639 flops
sit behind a gate.

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Behind them
     - Enable high at the workload
   * - ``u_skip_table.u_macro_gate``
     - the chip enable after the BIST select
     - ``clk`` of the skip table
     - 4.4%
   * - ``u_buf_lo``, ``u_buf_hi``: ``u_write_gate``, ``u_read_gate``
     - the write and read enables after the BIST select
     - ``wclk`` and ``rclk`` of each half
     - 2.6% and 9.8%
   * - ``u_capture_gate`` of each wrapper (3)
     - ``read_q``
     - 64 capture registers each
     - 0.9% (skip table), 9.8% (halves)
   * - ``u_head``: window, next and target gates (12), queue gates (2)
     - the slot's load, take or candidate write; the queue write
     - 1,308 flops
     - 1 to 8% a gate
   * - ``u_fill.g_beat[b].u_gate`` (4)
     - a fill beat into that entry
     - 1,040 flops
     - 0.55%
   * - ``u_decoder``: base (4), job, low, extract and prefix gates
     - the RTL's load enables; extract and prefix data registers on their
       stage's valid
     - 630 flops
     - 1 to 16%
   * - ``u_walker``: entry and fetch gates (8)
     - an entry taken or a fetch returned for the slot
     - 280 flops
     - below 0.3%

Duties come from a monitor of lane 0 over the workload run, which is not
committed. Port registers and registers that drive lane outputs stay on the
free clock. Every gate's test enable is the lane pin ``scan_en``: in shift
every gate is open, so the 72 chains shift through gated flops, and in
capture the functional enables act, so capture tests them. ``test_mode``
stays unread in the lane. In MBIST the macro gates open on the BIST
collar's own accesses, since they take the enables after the select.

Checks before layout
--------------------

Synthesis of the gated lane: 18,856 cells (1.0: 22,399), 4,639 registers,
42 gates kept, worst slack with ideal clocks -20.9 ps (-32.6 ps). Sign-off
on the synthesis and its floorplan (``-D final=build/pli_lane_r14/floorplan.def``):
equiv, rtl and gatesim passed; structure failed on the unstitched scan
chains alone, as expected before placement. The equivalence proof of the
synthesis against the RTL passed (``make r14-eq-synth-lane``). Bench 15 of
15 runs, coverage 99.70% of lines and 99.55% of branches, mutants 27 of 30
and 20 of 20. The idle test and the twelve runs of 1.3 pass on 1.4's RTL.

Clock stage
-----------

1.0's clock stage hangs each macro on the net that feeds the leaf of its
capture registers. With the capture registers behind a gate, the macro
would lose its edges. ``flow/pli_lane_r14/clock.tcl`` builds the register
tree on the clock port's net and on each gated net apart, then hangs each
gate through a tap of its own where its registers arrive with the port
registers. A wrapper's macro gates and capture gate share one tap beside
the read pins, above any register gate, so the macro is clocked with its
capture registers (5.8 um at most from the read pins to a capture
register). The root buffer is then sized toward 1.2's arrival.

``make r14u-arrival`` and ``make r14-arrival`` give the mean and spread of
the clock arrival at the lane's port registers, one corner a session, and
hold them to 1.2's routed lane (mean within 5 ps, spread no wider).

.. list-table::
   :header-rows: 1

   * - Lane (routed)
     - SS mean (ps)
     - SS spread
     - FF mean
     - FF spread
   * - 1.2 (reference)
     - 184.96
     - 9.25
     - 114.57
     - 8.00
   * - Ungated rebuild through 1.4's stage
     - 185.30
     - 7.80
     - 114.59
     - 6.24
   * - 1.4, first build
     - 195.31
     - 33.65
     - 121.30
     - 19.02
   * - 1.4, this build
     - 182.08
     - 10.84
     - 112.67
     - 8.07

The first build aimed the tree too late and its taps at wide gated groups
left scan-chain tails behind gates 30 ps after the rest. This build meets
the mean at both corners and misses the spread by 1.6 ps at SS and
0.07 ps at FF.

Lane sign-off
-------------

``signoff run signoff/pli_lane_r14.toml -j 8`` in the development tree,
on the lane built at 8 layout threads (excerpt in
``runs/pli_lane_r14_dev_report.txt``): 27 checks passed, ``ir``,
``clocks`` and ``record`` failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.4
   * - ``power_mw`` (goal at most 30.0)
     - 35.29
     - 15.33
   * - Setup, worst of every mode (SS)
     - +44.1 ps
     - +13.0 ps
   * - Hold, worst of every mode (FF)
     - +7.3 ps
     - +0.6 ps
   * - Cells placed, area, utilization
     - 26,041, 3,871 um2, 56.6%
     - 26,218, 3,860 um2, 56.5%
   * - SLVT share
     - 4.67%
     - 4.96%
   * - Scan chains
     - 8 of 579 to 580
     - 8 of 579 to 580, shift passes
   * - Static drop
     - 0.441%
     - 0.692% VDD, 0.682% VSS (limit 0.5%)
   * - Spares
     - 25 islands, 1.76%
     - 25 islands, 1.75%, every logic cell within 40 um
   * - Port skew (limit 44.4 ps)
     - 5.3 ps
     - 48.9 ps at SS, at ``u_head.window_id[275]``

The frozen table against 1.2's final DEF (ports, pins, pin order, outline)
passes, and the lane's LEF equals 1.0's byte for byte (``make
r14-lef-same``), so the top needs no change. The pin placer put the gated
netlist's pins elsewhere, so ``flow/pli_lane_r14/pins.tcl`` gives each
signal pin its shape from 1.0's floorplan. Four-state on 1.4's sources
with the gated netlist, memory paths, floorplan, Vt share, lane scan shift,
spares spread and lane sources pass.

The top with the first lane build
---------------------------------

A whole run of ``rila_pli_r14`` on the first lane build (excerpt in
``runs/rila_pli_r14_first_report.txt``) passed 27 checks: setup +12.9 ps
and hold +8.5 ps at the top, static drop 0.729%, engine power 136.04 mW at
the workload (1.3: 294.95 mW), bench figures equal to 1.3's. ``frozen``
stopped with "frozen.start is the final layout itself", and ``levels``
failed on the lane's run. The top was not run again on this build, and flat
timing across both levels was not run.

Still open
----------

- Static drop: about 15 BUFx24 taps of the clock stage stand beside the
  root buffer at the clock pin (41 to 45 um, 2.4 um), and a leaf buffer at a
  row end beside ``u_buf_hi``. The stage must spread or shrink them.
- Port skew and arrival spread: the last flop of a scan chain behind a gate
  arrives 49 ps after the mean. Chains could end on free-running flops, or
  that gate be fed earlier.
- Hold in the lane is +0.6 ps at FF, below the 5 ps that flat timing loses.
- The top's whole run, flat timing, scan shift through all 72 chains, the
  summed drop and the hand-off views with lane 1.4 were not run on this
  build. ``frozen`` on the unchanged top is a ``tool:`` row, and ``make
  r14-top-same`` holds the top byte for byte to 1.3's.
- Further recovery (the clock tree's 1.46 mW, the hold buffers) was not
  tried.
