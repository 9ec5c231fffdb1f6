Lane clock tree and routing
===========================

The placed lane of the record "Lane memory paths" (+34.6 ps with ideal
clocks, 55.8% utilization) was taken through its clock tree, global route
and detailed route. The stages are ``flow/pli_lane/clock.tcl`` and
``flow/pli_lane/route.tcl``, run by the targets ``cts-lane`` and
``route-lane`` of ``flow/pli_lane/route.mk``. The runs below were made in a
copy of the placed lane with::

    make -f Makefile -f flow/pli_lane/route.mk route-lane LANE_DIR=build/lanects \
      LAYOUT_THREADS=4 -o build/lanects/pli_lane.placed.odb

Both stages load the slow and the fast corner in one session. Setup is read
at SS and hold at FF, in the ``func`` mode unless named.

Clock tree
----------

The tree is built from ``BUFx12f_ASAP7_75t_L`` alone, with clock wires
priced on M5, a skew bound of 30 ps and a slew aim of 60 ps. The macros'
clock pins are taken off ``clk`` before the tree is built, so that the tree
builder does not give them a tree of their own. After the tree, each macro
gets one buffer beside its pins, fed from the net that feeds the leaf of
its nearest capture registers. The first trial hung the pins on that leaf
net itself, and the two 25 fF pins of a register file and 30 um of wire
gave a 139 ps slew at the pin and a clock 60 ps later than the capture
registers. With a buffer of its own, a macro is clocked at most 30 ps after
the mean of the registers.

The constraints are then read again with ``clock_tree_built`` set, so that
the port budgets count from the mean arrival at the registers. Setup and
hold are repaired in ``func`` with a hold margin of 5 ps. Hold is repaired
in ``mbist``, ``shift`` and ``capture`` too, because the BIST bus into the
macros and the scan chains are not timed in ``func``. None of the three had
a miss left after the ``func`` repair.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Mean insertion delay at the registers (ps)
     - 192.1
     - 118.1
   * - Earliest and latest clock pin (ps)
     - 170.2, 222.3
     - 102.3, 135.5
   * - Setup skew, derates and uncertainty included (ps)
     - 59.6
     - 48.0
   * - Setup WNS, TNS (ps)
     - +24.0, 0
     - +131.8, 0
   * - Hold WNS, TNS (ps)
     - +15.9, 0
     - +7.0, 0

The tree builder's own line reads::

    [INFO CTS-0901]  Latency 191.1 - 205.9 ps, skew 14.8 ps, largest slew at a register 51.7 ps, wire 4935 um

It placed 88 buffers for 4,639 sinks in 6 levels, and three macro buffers
were added. Hold repair added 1,077 buffers. The design area grew from
4,983 to 5,086 um2 (57.5% of the core after legalization). The lane's
insertion delay to state for the top's trunk is the mean at the
registers, 192 ps at SS and 118 ps at FF. The final figure must be taken
from the routed lane, where it is 185 ps and 114 ps.

Global route
------------

Capacity is reduced by 0.45 on M2, 0.3 on M3 and 0.2 on M4 and M5. The
congestion report shows a usage of 30 to 38% on every layer and a tightest
spot at 99% of what detailed routing can fill, so the adjustments were left
as they are. No other setting was tried.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              124490         36774           29.54%             1 /  0 /  1
    M3              250424         95657           38.20%             0 /  0 /  0
    M4              216572         78688           36.33%             1 /  0 /  3
    M5              231240         70909           30.66%             0 /  0 /  0
    Total           822726        282028           34.28%             2 /  0 /  4
    [INFO GRT-0018] Total wirelength: 208277 um

The global route and the incremental routes after repair ended without an
overflow error (the script routes without ``-allow_congestion``). The repair
on global-route parasitics added 223 hold buffers. The stage then judges
slack against -15 ps of setup and -5 ps of hold before it starts the
detailed route.

Detailed route
--------------

The first detailed route stopped at once with ``DRT-0073``: 559 pins of the
three macros had no access point. The floorplan places the macros on rows,
not on M4 tracks, so their 24 nm pins lie off the 48 nm M4 grid. For this
run the route stage moved the M4 grid 6 nm into step with the pins of
``u_buf_lo``, whose pins a main track crossed off-centre, and laid a pattern
of tracks through the pins of each other macro over its height. The section
"Macros on M4 tracks" replaces this with a change to the floorplan. With tracks through
the pins alone, 210 pins of ``u_buf_lo`` still had none.

The route on M2 to M5 took 38 s and did not close. It left 3 violations on
M4, all at one pin of ``u_buf_lo.u_macro`` (net ``u_buf_lo._158_``), where
the macro's own VDD shape ends 24 nm from the pin::

    Violations left: 2 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M4.
    [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.

Two more routes of the same global route with other router seeds left 11
and 8 violations, all of the same kind at pins of both register files. The
route was therefore stopped here, and the stage ends with an error after it
has written its results.

The routed lane was filled, checked for antennas (0, as ASAP7 has no
antenna rules), written, and extracted with the platform's rcx rules. The
SPEF was read for each corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Insertion delay SS / FF (ps)
     - Skew SS / FF (ps)
     - Violations
     - Area (um2)
   * - Placed, ideal clocks
     - +34.6
     - +3.6
     - n/a
     - n/a
     - not run
     - 4,983
   * - Clock tree
     - +24.0
     - +7.0
     - 192.1 / 118.1
     - 59.6 / 48.0
     - not run
     - 5,086
   * - Global route
     - +15.2
     - +7.9
     - 197.6 / 122.1
     - 66.4 / 53.9
     - not run
     - 5,108
   * - Detailed route, extracted
     - +20.8
     - +6.6
     - 184.6 / 114.3
     - 60.4 / 49.7
     - 3
     - 5,108

TNS is 0 at both corners on every stage after the tree. The routed signal
and clock wire, summed over the database's wires, is 156,998 um. No
slew, capacitance or fanout limit was violated after the tree or the route.

Macros on M4 tracks
-------------------

The floorplan now places each macro on a row that also puts its pins on the
lane's own M4 tracks. It finds the first row of the column as before, reads
the M4 track grid and the pin centres from the database, and moves the macro
by whole rows until every pin centre lies on a track. Rows (270 nm) and
tracks (48 nm) meet every 2.16 um. The skip table may move up or down from
its centred row, and each macro above it moves up only, so that the gap
between macros never falls below 2.16 um. The floorplan stops with an error
if no row within one period puts the pins on tracks, and it was seen to do
so on a copy of the kit whose M4 tracks were moved by 3 nm.

.. list-table::
   :header-rows: 1

   * - Macro
     - y before (um)
     - y after (um)
     - Rows moved
     - Gap below (um)
   * - ``u_skip_table.u_macro``
     - 19.710
     - 19.440
     - -1
     - n/a
   * - ``u_buf_lo.u_macro``
     - 63.990
     - 64.800
     - +4 from the row after the gap
     - 3.36
   * - ``u_buf_hi.u_macro``
     - 99.630
     - 101.520
     - +3 from the row after the gap
     - 3.12

The route stage no longer moves the M4 grid or lays track patterns. It stops
instead if any macro pin lies off the M4 tracks. On the clock tree of the
first run this stop reported all 559 pins, the same count as ``DRT-0073``.

With the pins on tracks, the route still left 7 violations on M4 at two
write-data pins (``u_buf_lo`` and ``u_buf_hi``). These are the same kind as
the 3 of the first run, and the cause is in the macro's abstract rather than
in the placement. 52 of the 210 pins of ``fakeregfile_128x64`` lie in line
with one of the macro's M4 supply stripes, which ends 24 nm from the pin.
The router came down an M5 wire along the pin edge and dropped a ``VIA45``
onto the pin. That via's M4 pad is 46 nm long, and it reaches 17 nm from the
stripe::

    u_buf_lo._179_  NEW M4 ( 8892 79020 ) VIA45
    violation type: Metal Spacing
        srcs: net:u_buf_lo._179_ net:VDD
        bbox = (8.8520, 79.0080) - (8.8690, 79.0320) on Layer M4

The route stage therefore blocks V4 and M5 over each macro's column of pins,
just before the detailed route. Every pin is then reached on M4 from outside
the macro. V4 blocked over the pins alone left 6 violations, with one via
still placed through the blockage. Note that the pin blockages stay in the
routed database and its DEF (``BLOCKAGES``), but they are not drawn in the
GDS.

The runs below share one synthesis of the committed RTL, made in
``build/lanetrack/run1``. The last row is::

    make place-lane cts-lane route-lane views-lane check-floorplan-lane \
      check-memory-paths eq-lane scan-shift-lane LANE_DIR=build/lanetrack/run1 \
      CHECKS_DIR=build/lanetrack/run1/checks LAYOUT_THREADS=4

The first row is the committed floorplan and route stage, run on the same
netlist in ``build/lanetrack/base``. It gave exactly the figures of the first
run above. The middle rows are the route stage of ``build/lanetrack/run1``
at each step of the change. TNS is 0 at both corners in every row.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - Wire (um)
   * - Macros on rows, track patterns in the route stage
     - 3
     - +20.8 / +156.2
     - +17.4 / +6.6
     - 156,998
   * - Macros on tracks, no blockage
     - 7
     - +24.8 / +158.6
     - +21.3 / +7.2
     - 157,986
   * - Macros on tracks, V4 blocked over the pins
     - 6
     - +24.9 / +158.1
     - +21.3 / +7.2
     - 157,985
   * - Macros on tracks, V4 and M5 blocked over the pin columns
     - 0
     - +25.1 / +157.3
     - +21.4 / +7.1
     - 158,001

The last route was run twice more from the same clock tree, and both gave the
same figures and 0 violations. The router's own line reads::

    check: router violations 0, antenna violations 0

The placed lane stays within its checks. Setup is +35.0 ps and hold +3.7 ps
with ideal clocks, utilization is 55.8%, the capture registers lie at most
7.32 um from their read pins, and ``check-floorplan-lane``,
``check-memory-paths``, ``eq-lane`` and ``scan-shift-lane`` pass.

The clock tree came out deeper on the new placement. The tree builder's line
reads ``Latency 191.1 - 205.9 ps, skew 14.8 ps`` before and
``Latency 216.0 - 221.8 ps, skew 5.8 ps`` after. The routed lane's insertion delay is 202.5 ps at SS and 125.0 ps at
FF, against 184.6 ps and 114.3 ps before, and the skew is 57.9 ps and
46.0 ps. The design area after routing is 5,117 um2.

Open items
----------

* The top's trunk must take the lane's new insertion delay, 202.5 ps at SS
  and 125.0 ps at FF, 18 ps and 11 ps later than the figures above.
* The floorplan's stop on pins that lie on no single track grid was not
  seen to fail, because no macro of the kit has such pins.
* ``.DELETE_ON_ERROR`` of the make files removes ``pli_lane.routed.odb``
  when the route stage ends with an error. ``pli_lane.routed.def``, the
  netlist and the SPEF stay.
* Hold in ``mbist``, ``shift`` and ``capture`` was repaired and checked
  after the tree only, not on the routed lane.
* Sign-off was not run on the routed lane, and its timing views and
  equivalence were not made again.
* The clock skew in the tables is ``report_clock_skew``'s, which pairs
  the macros' pins with their capture registers. The spread of the
  registers alone, as the tree builder reports it, is 14.8 ps.
