Lane supply straps and landings
===============================

The lane's whole sign-off run (record "Lane sign-off") failed its 0.5%
share of the static drop: 1.14% (8.0 mV) on VDD at the supply pins of the
register file ``u_buf_hi.u_macro``, and 1.14% on VSS at ``u_buf_lo``. The
lane is fed only where the top's M8 straps land on its M5 straps, which
were 0.12 um wide, 5.4 um apart and landed on every 10.8 um.

Cause
-----

Each register file is 8.36 um wide, so only two straps of each net cross
its 44 M4 supply pins, and its 3 mW (4 mW for the skip table) run along
those two straps from the nearest landings. At 0.463 ohm a square a
0.12 um strap has 3.9 ohm per um, and a landing 10.8 um from the next
leaves 5.4 um of strap carrying the macro's current. The worst logic cell
dropped 3.8 mV, so the macros' straps were the cause.

Trials
------

Each trial ran ``signoff run --only ir`` on a routed lane, with the
sources at the landings that the change would give. The lane with 0.312 um
straps was routed by ``make route-lane gds-lane`` with
``LANE_STRAP_WIDTH=0.312`` in ``build/exp_ir/w312``. The other widths that
pdngen offers on M5 are 0.216, 0.408 and up.

.. list-table::
   :header-rows: 1

   * - Lane straps
     - Landing pitch
     - Drop on VDD
   * - 0.12 um
     - 10.8 um
     - 1.14% (8.0 mV)
   * - 0.12 um
     - 5.4 um
     - 0.66% (4.61 mV)
   * - 0.312 um
     - 10.8 um
     - 0.66% (4.61 mV)
   * - 0.312 um
     - 5.4 um
     - 0.435% (3.04 mV)

Neither change alone meets 0.5%, so both were taken: the lane's straps
are 0.312 um wide (``flow/pli_lane/setup.tcl``), and the top's M8 straps
are 5.4 um apart for each net (``flow/rila_pli/setup.tcl``).

The lane's sources are no longer written by hand. ``scripts/lane_sources.py
write`` reads the top's via stacks (VIA56) over lane 0 from the top's DEF and
writes them into ``signoff/pli_lane.toml`` between its markers, and
``check`` fails when the file differs from the top's layout. It failed
once, as it must, on the file before it was first written.

Result
------

With the outline of the RTL freeze (57.83 x 158.22 um core), the lane's
sign-off run in ``build/so_lane_try`` read 0.434% (3.04 mV) on VDD and
0.441% (3.08 mV) on VSS, both at ``u_buf_hi.u_macro``, from 319 and 330
landings. The lane routed with no violation at +50.2 ps setup (SS) and
+6.8 ps hold (FF) in that run.

Cost at the top
---------------

The denser landings close more M6 tracks over the lanes, because each via
stack is as tall as its M8 strap. With 1.6 um M8 straps at the new pitch
the top's global route overflowed on 1,100 edges, and with 0.8 um straps
on 38 edges at the lanes' outer strap columns by the spine. With 0.544 um
straps it routed globally with no overflow. A first landing 1.35 um above
the lanes' south edge also overflowed on 104 edges where the top's wires
reach the lanes' pins, so the first M8 strap now lies 2.0 um above it.
