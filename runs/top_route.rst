Top route
=========

The top was taken from its floorplan through the clock tree, global and
detailed routing, a timing ECO and the GDS by ``make gds-top`` on 8
threads, after the lane's supply change (record "Lane supply straps and
landings"). The stages are ``flow/rila_pli/clock.tcl``, ``route.tcl`` and
``eco.tcl``, and the GDS comes from ``flow/gds.py``, which now merges the
lane's own stream into each lane. The lane views are those of the routed
lane, so the old clocked copies of the placed lane's views are gone.

First route
-----------

With the old supply grid (M8 straps 1.6 um wide, 10.8 um apart) and the
lane views of the first routed lane, the detailed route in
``build/toprt`` was clean after 76 s, and extraction gave -55.6 ps of setup
at SS on one path::

    g_lane[7].g_built.u_lane/scan_in[3] (pli_lane) 1022.90 1078.51  -55.62 (VIOLATED)

The path runs from ``scan_in[67]`` on the west edge to lane 7 at the east
end, 590 um of wire through 13 repeaters in 607 ps. The scan pins are
static in the func and mbist modes, where they are timed with 88.8 ps
outside, and a repair on the extracted wires found nothing to gain. The
constraints then left the whole period to those wires, but sign-off's
``sdc`` check refuses a budget of 0 ("max above 0"), so the budget is back
at a tenth of the period. On the final top below, whose repairs see the
routed lane views and the delayed ring clock, the far lanes' scan inputs
meet it by +137 ps at SS.

Supply grid and routing
-----------------------

The lane's drop needed the top's M8 straps every 5.4 um. Each via stack
from M8 to a lane strap is as tall as its M8 strap and closes the M6 tracks
under it, and every top wire over the lanes runs east and west on M6.

.. list-table::
   :header-rows: 1

   * - M8 straps
     - Landings
     - Global route
     - Detailed route
   * - 1.6 um, 10.8 um apart
     - every strap, first 2.7 um above the lanes
     - no overflow
     - clean in 76 s (old lane)
   * - 1.6 um, 5.4 um apart
     - every strap, first 1.35 um above the lanes
     - overflow on 1,100 edges
     - not started
   * - 0.8 um, 5.4 um apart
     - every strap, first 1.35 um above the lanes
     - overflow on 104 edges by the lanes' south pins
     - not started
   * - 0.8 um, 5.4 um apart
     - every strap, first 2.0 um above the lanes
     - overflow on 38 edges at the lanes' outer strap columns
     - not started
   * - 0.544 um, 5.4 um apart
     - every strap, 4-cut-wide stacks
     - no overflow
     - stopped at 234 violations after 10 minutes, not converging
   * - 0.544 um, 5.4 um apart
     - every strap, stacks 1 or 2 cuts wide
     - no overflow
     - 14 violations left when the router ended after 580 s (2 cuts), 50
       when stopped at 15 minutes (1 cut)
   * - 0.544 um, 5.4 um apart
     - every other strap away from the macro columns, stacks 2 cuts wide
     - no overflow
     - clean after 12 iterations, 45 s

The stopped route left its last violations in two places, both in the
southern 20 um of the strip: at the east strap column of lane 2 and across
the channel between lanes 4 and 5. Every top wire to the south pins of the
lanes beyond them (fill, requests, BIST) crosses there, and the repeaters
in those channels take vias down from M6. A layer adjustment on M6 (0.15
and 0.25) made the global route overflow instead, and was taken out.

The cure keeps the landings where the lane needs them. ``pdn.tcl`` now
takes out the stacks of every other M8 strap of each net over each lane,
except over its macro column (within 21 um of its outer edge and from 18
to 145 um above its south edge), and the M6 and M7 patches that pdngen left
with them. The lane's sources follow from the layout (213 landings for
each net), and the lane's drop stays at 0.44%.

Ring clock and test modes
-------------------------

The first whole sign-off run of the top (record "Top sign-off") then
failed hold in shift and capture by up to 51 ps at 17 endpoints, on the
ring node's words into ``u_ring_regs``. Both clocks come from the tester in
phase there, and the ring node's tree was about 240 ps shorter than the
core's. The flow had not seen it, because reading the scan modes' constraints
after the func ones kept the func mode's crossing exceptions
(``read_constraints`` now takes them out first). Hold buffers on those
paths then broke their bound of one core period in func by 18.6 ps, so the
clock stage instead delays the ring tree at its root by BUFx4 stages until
it lies within one stage of the core's: seven stages in the first run
(349.4 ps against 352.9 ps at SS), five in the final top (373.6 ps against
365.9 ps).

Result
------

The final top, rebuilt with the scan budget of a tenth of the period, routes
with no violation and no antenna, at +8.5 ps setup at SS and +8.7 ps hold at
FF in func after the ECO, and with hold met in every test mode by the
flow's own reading. Sign-off's figures are in the record "Top sign-off".
