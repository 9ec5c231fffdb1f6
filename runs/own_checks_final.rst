Own checks on the final layouts
===============================

The project's own checks were run on the routed lane and the final top of
the RTL freeze (``build/pli_lane/pli_lane.routed.*`` and
``build/rila_pli/rila_pli.final.*``), with the variables that ``make
signoff`` gives them::

    make check-memory-paths check-vt-lane check-vt-top scan-shift-lane scan-shift-top \
        check-floorplan-top four-state \
        LANE_PLACED_NETLIST=build/pli_lane/pli_lane.routed.v LANE_PLACED_DEF=build/pli_lane/pli_lane.routed.def \
        TOP_PLACED_NETLIST=build/rila_pli/rila_pli.final.v TOP_PLACED_DEF=build/rila_pli/rila_pli.final.def
    make check-floorplan-lane check-top-drop check-top-drop-bad flat-timing

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``check-floorplan-lane`` (placed lane)
     - 54.0% utilization, macros FN on the west edge, pins north and
       south, layers M1 to M5, 8 chains of 579 to 580 flops
     - PASS
   * - ``check-floorplan-top`` (final top)
     - strip 586.710 x 163.080 um, ratio 3.60, channels 7.998 um, 22 lane
       straps each with landings at most 10.80 um apart, every supply pin
       connected
     - PASS
   * - ``check-memory-paths`` (routed lane)
     - worst 8.11 um (``u_skip_table``), 7.32 and 7.16 um (buffer
       halves), one mux level on every input, only the load enables on
       the read data
     - PASS
   * - ``check-vt-lane`` and ``check-vt-top``
     - lane 4.76% (1,216 of 25,539), top alone 26.65% (12,892 of 48,373),
       flat 8.95% (22,620 of 252,685)
     - PASS
   * - ``scan-shift-lane`` and ``scan-shift-top``
     - 8 lane chains and all 72 chains of the top with its lanes shift
       with their traced lengths and polarities
     - PASS
   * - ``four-state``
     - no control output unknown after the resets acted, in 25,926 cycles
       of the resets run, on the RTL and on the top around eight routed
       lanes
     - PASS
   * - ``check-top-drop``
     - 0.524% (3.67 mV) on VDD and 0.383% on VSS at the top, 0.964% with
       the lane's 0.441%
     - PASS
   * - ``check-top-drop-bad`` (the lanes' pins whole)
     - 2.315% on VDD and 2.689% on VSS, the same as sign-off's figures on
       the previous layout
     - fails, as it must
   * - ``flat-timing``
     - record "Flat timing"
     - PASS

The memory path check failed on the first routed lane of the RTL freeze,
where the repair after the clock tree had rebuilt two skip-table address
muxes as two levels of gates (``u_skip_table.u_macro: 2 input pins see
more than 1 BIST mux level, worst 2 at addr_in[1]``). The lane's repairs
now hold the drivers of the macro inputs, and CI runs the check on the
routed lane too.

``check-top-drop`` stands in for sign-off's drop at the top (record "Top
sign-off"). It takes the top's own cells at an even activity of 0.2, which
gave 23.8 mW (sign-off's simulated workload gave the top's cells 12.5 mW),
and each lane at its sign-off power of 35.3 mW. Its sheet
resistances come from the platform's wire values at each layer's minimum
width, with M7's for M8 and M9, and equal those that sign-off prints.
