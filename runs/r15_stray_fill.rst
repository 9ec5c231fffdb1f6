Stray fill beats of release 1.5
===============================

A fill beat for a lane and slot with no request outstanding must be dropped
and counted in ``FILL_DROPS`` and change nothing else (the interface,
section "Fill beats"). Up to release 1.4 the lane judged a beat when it
reached the head of its four-beat buffer, against the slot's state at that
moment, and counted a request as outstanding from the cycle in which it left
the lane. A stray beat that waited in the top's beat register for a credit,
or behind another slot's beats in the lane, was judged after a new query in
its slot had sent a request, and became that query's data. With
``fill_last`` it also ended the request, whose real answer was then dropped.
Release 1.5 judges every beat against the requests that the fabric can see,
in the cycle that the port takes it.

The failing inputs
------------------

Both cases of the report are in the bench patch ``eco/stray_fill/bench.patch``,
which only adds lines:

- ``stray_fill`` (eight lanes, ``make r15-sim-stray_fill``): a stray beat
  for lane 0, slot 0, of either kind, queued behind lane 0's window beats
  for slot 1 (16 beats back to back, so the port takes one beat every four
  cycles), and a command for slot 0 over lanes 0 and 1 sent 0 to 20 cycles
  after the beat is queued. The command was taken from 6 cycles before to
  14 cycles after the beat, and the run fails if any offset from 0 to 12 is
  missing. Then the union command for slot 0 over lanes 0 and 5 first, and
  a stray beat for lane 5, slot 0 taken 0 to 12 cycles after it, with the
  request port held until the beat is taken, and five cases with the port
  free. Two cases put the beat in the very cycle in which lane 5's first
  request transfers. Each case checks every result against the model and
  ``FILL_DROPS`` = 1.
- ``lanes6`` (six lanes, ``make r15-lanes6``): the second case at lane 5, the
  last built lane, 0 to 12 cycles after the command with the requests held,
  and two cases with the port free.
- ``review`` runs seven of the cases, so that sign-off's bench runs them too.

On 1.4's RTL both runs fail (``make r15-stray-before``). In the first case
the union of slot 0 does not finish in 30,000 cycles and ``FILL_DROPS``
reads 16, not 1: the stray beat ended lane 0's window request, whose 16
real beats were then dropped. In ``lanes6`` the union does not finish
either.

The mend
--------

Each lane counts, for each slot, the requests that the fabric holds. The
fill distributor registers every transfer of ``breq_*`` and every take of
the fill port, with the lane, slot and ``fill_last``, and sends these 13
bits to all eight lanes (``fabric_request`` and ``fabric_beat`` with their
fields). A lane registers them again and keeps the events of its own id.
Its counts and the events lag the ports by the same two cycles, so at a
take for the lane the count of the beat's slot holds exactly the requests
outstanding in the cycle of the take, and the beat's verdict is whether it
is zero. The verdict waits in a queue of two entries until the beat reaches
the lane's fill port register, or goes straight to a beat that arrives with
it, and goes into the buffer beside it. A beat judged stray
is dropped at the head of the buffer and counted in ``FILL_DROPS``; any
other beat answers a request that the lane's own count still holds, which
an assertion checks in every bench run. Five bits hold a count (a slot has
at most 16 block requests and one window request out), and another
assertion checks that none wraps. The top's beat register, credits and
drops are those of 1.4; the top gains the 13 event registers and nothing
else. The RTL patch is ``eco/stray_fill/rtl.patch``.

The counts went into the lane, because the top has no room for them: 32
counts at the top came to about 190 flops and some 700 cells, against the
top's 5,433 chained flops of at most 5,600 (eight chains of 700) and its
27,655 synthesized cells under the ceiling of 28,000. 1.5's top synthesis
has 27,580 cells in synthesis's own count and 5,450 registers; the lane adds 28 flops.

Four designs were laid out in turn, each ECO judged at global and detailed
route on 1.3's final top:

.. list-table::
   :header-rows: 1

   * - Design
     - New lane pins
     - Global route
     - Detailed route and timing
   * - A: the port events decoded for each lane at the top, four open flags
       back from each lane, judged at the take
     - 11 a lane, bottom edge beside the BIST pins
     - 80 gcell edges over by 81 tracks
     - stopped at 305 violations after 33 iterations, not converging
   * - B: the port events shared by all lanes, four flags back a lane
     - 17 a lane, bottom edge beyond the other pins
     - 126 edges over by 127 tracks; 362 buffers on 97 long nets
     - stopped at 289 violations after 35 iterations, not converging
   * - D: shared events, one verdict back a lane, which the beat register
       reads
     - 14 a lane, top edge beyond the other pins
     - 24 edges over by 24 tracks
     - clean, but setup -546.7 ps at SS: the port's fill events reach the
       far lanes 1.1 ns after the clock, where 190 ps are left after the
       port's 400 ps
   * - E: events registered at the top, verdict kept in the lane (kept)
     - 13 a lane, bottom edge beyond the other pins
     - 10 edges over by 10 tracks
     - 81 violations at the end, in the feet of the channels either side of
       the spine (x 200 to 210 and 320 to 330 um, y 0 to 20 um), which hold
       1.0's repeaters for the fill and request buses; no extraction
   * - E, pins on the top edge, event registers by the result port (kept)
     - 13 a lane, top edge beyond the other pins
     - 2 edges over by 2 tracks
     - clean, antennas clean; setup -41.5 ps at SS on two lanes' event
       pins (lane 1's ``fabric_beat`` through 17 buffers, lane 0's
       ``fabric_request`` -1.0 ps), hold +21.5 ps at SS and +6.1 ps at FF

The congestion report of A and B put the overflow at the feet of the
channels, 23 and 16 of B's 126 edges between x = 200 and 220 um (the
channel between lanes 2 and 3).

Results
-------

In the development tree, from the layouts described above, and in the release run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Bench, 14 runs of 1.5's sources (``make r15-sim``)
     - 14 of 14 BENCH PASS
     - the simulator, on design E
   * - ``stray_fill`` and ``lanes6`` on 1.4's RTL
     - both fail (``FILL_DROPS`` reads 16; the union never returns)
     - ``make r15-stray-before``
   * - The top's RTL checks (lock, design, bench, coverage, mutants)
     - pass; bench 16 of 16, coverage 99.2% of lines and 98.8% of branches,
       mutants 27 of 30 and 15 of 20
     - ``signoff run signoff/rila_pli_r15.toml --only
       lock,design,bench,coverage,mutants``
   * - Four states from an unknown start (``make r15-four-state-rtl``)
     - pass, once the new assertions judge known values alone (they failed
       on the unknown lane state ahead of the lane's reset)
     - the four-state simulator
   * - Lane 1.5, pins on the top edge, 8 layout threads
     - routed +2.0 ps setup, +5.5 ps hold; +7.5 ps and +5.5 ps after the
       spare stage; port registers 189.43/7.15 ps at SS and 115.70/5.96 ps
       at FF after the clock stage (1.2 routed 184.96/9.25 and 114.57/8.00)
     - ``make r15-lane-layout``
   * - ``pli_lane_r15``
     - SIGNOFF FAIL, 27 passed: setup -15.1 ps at SS on 19 endpoints
       (``fabric_request_lane[2]`` to the counts), static drop on VSS
       0.632% against 0.5% (VDD 0.487%); power 15.44 mW, hold +5.2 ps,
       mutants 27 of 30 and 20 of 20
     - ``signoff run signoff/pli_lane_r15.toml --record``, its figures not
       committed
   * - Lane with its event pins registered (kept; the runs above had the
       count logic straight behind the pins)
     - routed with no violation, +18.3 ps setup and +6.4 ps hold after the
       spare stage; sign-off's slack and drop checks pass: setup +23.4 ps
       at SS, static drop 0.355% VDD and 0.466% VSS
     - ``make r15-lane-layout`` and ``signoff run --only slack,ir`` on a
       copy of the configuration, from the RTL before the last edit, which
       changed only an assertion
   * - ``pli_lane_r15`` on the kept lane, at commit 8ea14c8's content
     - SIGNOFF PASS, 29 checks: 15.484 mW, setup +23.4 ps at SS, hold +6.2
       ps at FF, drop 0.355% VDD and 0.466% VSS, mutants 27 of 30 and 19 of
       20, coverage 98.6% of lines and 98.4% of branches
     - ``signoff run signoff/pli_lane_r15.toml --record -j 6``
       (``runs/pli_lane_r15_dev_report.txt``)
   * - Top ECO, design E with pins on the top edge
     - 13 registers chained into chain 4 (690 flops), 635 cells added, 661
       nets routed again, 0 router violations; setup -41.5 ps at SS
     - ``make r15-route``
   * - Top ECO again, with the kept lane's views, at commit 8ea14c8's content
     - 13 registers chained into chain 4, 525 cells added, 551 nets routed
       again, 0 router violations, 0 antenna violations; setup +5.0 ps at
       SS, hold +16.7 ps at SS and +7.2 ps at FF (the stage's own
       extraction)
     - ``make r15-route``
   * - The release's timing ECO stage on the first lane's top
     - its checks found the new cells' supply pins on no supply net and
       lane 7 outside the core, since the ECO read 1.3's DEF, which carries
       no global connection rules and no core area
     - ``flow/rila_pli/eco.tcl`` on the ECO's database
   * - The release's timing ECO stage on the kept lane's top
     - 0 router violations, 0 antennas, setup +2.1 ps at SS, hold +8.7 ps at
       FF, supplies clean; it stops on two faults of its own checks: lane 7
       outside the core (no core area from the DEF) and the spare flops'
       unclocked pins, which 1.3's final stage leaves out of its count
     - ``flow/rila_pli/eco.tcl`` on the ECO's database
   * - The last stage, with the core area restored after the DEF is read
       (``eco.tcl``) and the spare flops' tied clock pins let stand in its
       constraint check, as in 1.3's final stage
     - 0 router violations, 0 antennas, setup +2.1 ps at SS, hold +8.7 ps at
       FF in every mode, supplies clean, the stage's checks pass; frozen
       passes once the 13 event registers, new clock sinks, are listed
     - ``make r15-route r15-final`` at 8 threads, then ``signoff run --only
       frozen`` (6 of 6)
   * - ``rila_pli_r15``, at commit 8e4a88e's content
     - SIGNOFF FAIL, 27 passed, 95 minutes: gatesim 2 of 24 (the lane's new
       assertions fired at the first edge from a random start, when the
       lane's reset register read 1 with a beat in its port register and no
       verdict queued), electrical (three pins at SS over the 320 ps slew
       limit, 331 ps at worst, on buffers of the ECO's event nets, which the
       stage's timer had read at 318 ps), levels (the lane's sources had
       changed since its run). Setup +6.7 ps at SS, hold +8.5 ps at FF,
       136.69 mW; drc, lvs, equiv, frozen, crossings, ir and the rest pass
     - ``signoff run signoff/rila_pli_r15.toml --record -j 8``
       (``runs/rila_pli_r15_dev_report.txt``); its 19 figures are the
       record's
   * - The assertions wait until the lane has been in reset (a flag that
       starts at 0 in every simulation)
     - the lane's and the top's synthesis equal the earlier ones line for
       line; 14 of 14 bench runs and the four-state run pass
     - ``make r15-synth-lane r15-synth`` into scratch folders, ``make
       r15-sim r15-four-state-rtl``
   * - The last stage repairs every net over 290 ps at SS
     - 15 nets, 45 buffers, 2 cells resized, 99 nets routed again, 0
       violations; the worst slew at SS 284 ps in the stage's timer; setup
       and hold as before; frozen 6 of 6
     - ``make r15-final`` at 6 threads in a scratch folder, ``signoff run
       --only frozen``
   * - Own checks on that layout, in the development tree
     - flat timing and its bad case, the summed drop, the lane's feeds and
       their bad case, bench figures and their bad case, the budget table
       (17 groups, the port events' among them), the hand-off views (42 of
       42 arcs within 3 ps at each corner) and both hand-off bad cases pass
       (the fast model against the slow paths now meets one arc,
       ``fill_data[0]``'s setup, within 3 ps, where its data and clock scale
       alike, so that bad case allows one); the floorplan check passes
       with the event pins as a group on the top edge
     - ``make r15-flat-timing r15-check-ir-sum r15-lane-sources
       r15-figures r15-budget-table handoff r15-handoff-ports-bad
       r15-check-floorplan-lane`` and their bad cases
   * - Memory paths of the lane
     - FAIL: ``u_buf_lo.u_macro``'s ``ren_in`` and ``rclk`` (through its
       clock gate's enable) see two cells that depend on ``mbist_en``: the
       BIST read enable passes an AND2 and then the AO21 that merges it with
       the functional enable. The functional enable passes the AO21 alone.
       Every other input of the three macros sees one, as in 1.4, whose
       lane synthesized the same wrapper into single AO cells. Capture
       registers lie 5.6 um from the read pins at most
     - ``make r15-check-memory-paths`` (``scripts/memory_paths.py
       --verbose`` names the pins)

   * - ``make signoff`` on a clean clone of commit 5b1cf06
     - 35 of 36 steps passed in 160 minutes; ``r15-check-memory-paths`` failed; 1.0 to 1.3 rebuilt equal to their digests; 1.5's layout
       in 2,335 s, its final DEF equal byte for byte to the development
       tree's
     - ``runs/rila_pli_r15_clean_report.txt``
   * - ``pli_lane_r15 --release`` in that run
     - SIGNOFF PASS, 30 checks, 19 minutes at ``-j 8``, record 20 of 20:
       15.48 mW, setup +23.4 ps at SS, hold +6.2 ps at FF, mutants 27 of 30
       and 19 of 20, coverage 98.6% and 98.4%
     - ``runs/pli_lane_r15_release_report.txt``
   * - ``rila_pli_r15 --release`` in that run
     - SIGNOFF PASS, 31 checks, 80 minutes at ``-j 8``, record 21 of 21:
       setup +6.8 ps at SS, hold +8.5 ps at FF, 136.69 mW, drop 0.730% VDD
       and 0.505% VSS, gatesim 24 of 24, electrical 25 of 25, frozen 6 of
       6, goals 4 of 4 (592 cells added, 0 removed, moved or resized, 2,936
       nets routed again), mutants 27 of 30 and 15 of 20
     - ``runs/rila_pli_r15_release_report.txt``
   * - DRC of the top over the ECO's wires
     - no violation in three draws; 331 of the die's 1,003 windows drawn, 186
       of the 477 windows that hold the ECO's wires
     - ``make r15-drc-marks``, ``scripts/drc_windows.py`` on seed 0 of
       the release run and seeds 1 and 2 (``signoff run --only drc --seed
       N -j 2``) on the same clone (``runs/r15_drc_windows.txt``)

The mend after 5b1cf06
----------------------

The release run at 5b1cf06 failed one own check, ``make
r15-check-memory-paths``: on lane 1.5, ``u_buf_lo.u_macro``'s ``ren_in`` and
``rclk`` (through the read gate's enable) saw two cells that depend on
``mbist_en``, an AND2 on the BIST side and the AO21 that merged it with the
functional enable. The wrappers' ``keep_hierarchy`` kept them apart from
the rest of the lane but left synthesis free to map the select inside them
as it would, and 1.4's lane had happened to map the same RTL into one AO
cell a bit. With that check failed, 5b1cf06 is not signed off.

The BIST select patch (``eco/stray_fill/bist_select.patch``, after 1.5's
RTL and bench patches) writes the select of every macro input bit as one
instantiated ``AO22x1`` cell, ``(mbist_en & bist) | (~mbist_en & func)``, in
a generate loop ``g_select[*].u_mux`` of each wrapper: 80 in each buffer
half (write and read enables, addresses, write data) and 74 in the skip
table (chip and write enables, address, write data), 234 a lane. The
synthesis script marks every AO22 cell that the RTL instantiates
dont_touch before it maps the logic, as it does the clock gates. The
bench's renamed kit cell copies take the kit's AO models too. The new bad
case ``tests/cases/memory_paths/split_enable.v`` has 5b1cf06's shape (an
AND2 and an AO21 on the read enable, which also feeds the read gate), and
``make check-memory-paths-bad-split`` wants the check to fail on it.

The top's ECO, run again on the new lane's views, moved the 13 event
registers up to 110 um after it had hung them on the clock tree (from
(282.3, 146.1) um to (283.1, 24.8) um for ``event_request_lane[0]``,
between the ECO's placed and routed databases), so that the leaves they
hung on, filled to fanout 64, grew long branches. The ECO now hangs them
again from their final places, and counts as a leaf only a net that clocks
registers alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The memory-path check on the lane of 5b1cf06
     - FAIL: ``u_buf_lo.u_macro`` 2 input pins at 2 levels, worst
       ``ren_in``
     - ``make r15-check-memory-paths`` in the development tree, before the
       patch (``runs/r15_memory_paths.txt``)
   * - Lane synthesis with the patch
     - 19,170 cells (18,668 before), 234 select cells kept, worst slack
       -40.3 ps (-27.2 ps before), on the decoder's job address from the
       walker, which the layout's repair closes; 1.0's lane synthesized
       by the changed script equals its earlier netlist byte for byte
     - ``make r15-synth-lane``; 1.0's lane synthesized into a scratch folder
   * - The bench on the patched sources
     - ``workload``, ``mbist``, the three ``mbist_fault`` runs and
       ``stray_fill`` BENCH PASS; ``make r15-stray`` passes and ``make
       r15-stray-before`` fails on 1.4's RTL as it must
     - the simulator, development tree
   * - Lane layout
     - placed +11.5 ps setup; routed +25.4 ps setup at SS, +6.6 ps hold at
       FF; +24.6 ps and +6.6 ps after the spare stage; 148,757 um of wire;
       all 234 select cells in the final netlist, 140 of them sized to
       AO22x2 (8 SLVT) by repair
     - ``make r15-layout`` at 8 threads (the flow's own timer)
   * - Memory paths of the new lane
     - PASS: one level on all 239 macro inputs (82, 82 and 75), capture
       registers within 5.66 um; the three bad cases fail
     - ``make r15-check-memory-paths``, ``check-memory-paths-bad``,
       ``-bad-bist`` and ``-bad-split``
   * - Equivalence of the placed lane
     - EQUIVALENT (exit 0)
     - ``make r15-eq-lane``
   * - ``pli_lane_r15``
     - SIGNOFF PASS, 29 checks, 18 minutes: setup +30.5 ps at SS, hold
       +6.0 ps at FF, 15.57 mW, drop 0.358% VDD and 0.398% VSS, mutants 27
       of 30 and 20 of 20, coverage 98.6% of lines and 98.3% of branches;
       its figures are the record's
     - ``signoff run signoff/pli_lane_r15.toml --record -j 7``
       (``runs/pli_lane_r15_mend_dev_report.txt``)
   * - Lane idle power
     - 13.79 mW (1.4: 13.60 mW)
     - ``signoff run signoff/pli_lane_r15_idle.toml --only power``
   * - Top ECO, first hook-up only
     - the same hook-up as 5b1cf06's; 591 cells added, 617 nets routed
       again; the ECO's routed top +4.3 ps setup at SS, +4.0 ps hold at FF;
       +2.4 ps and +8.7 ps after the last stage
     - ``make r15-layout`` at commit 1cceb03's content
   * - ``rila_pli_r15`` on it
     - SIGNOFF FAIL, 29 passed: ``clocks``, slew at TT 67.2 ps against 60 ps
       on 5 of 5,451 clock pins (``u_fill_dist.event_request_lane[0]``,
       110 um from its leaf buffer); setup +7.0 ps at SS, hold +8.5 ps at
       FF, 137.44 mW, and the rest pass
     - ``signoff run signoff/rila_pli_r15.toml --record -j 8``
       (``runs/rila_pli_r15_mend_clocks_report.txt``)
   * - ``make signoff`` on a clean clone of 1cceb03
     - 1.0 to 1.3 equal to their digests; 1.5's lane and top byte for byte
       the development tree's; ``pli_lane_r15 --release`` SIGNOFF PASS, 30
       checks, ``record`` 20 of 20; stopped by hand in the top's run, since
       its layout was the one above
     - ``runs/r15_mend_clean_partial_report.txt``
   * - Hung again from the final places, every leaf
     - longest branch 28.3 um, but three registers on
       ``clknet_leaf_5_clk``, which drives a tree buffer and a clock gate:
       the ECO's routed top -74.6 ps hold at SS and -59.3 ps at FF; after
       the last stage -1.6 ps setup at SS
     - ``make r15-top-layout`` in the development tree
   * - Hung again, on leaves that clock registers alone (kept)
     - 33 of 39 leaves count; 10 registers on ``clknet_leaf_15_clk``
       (fanout 21), longest branch 29.2 um; the ECO stage added 615 cells and
       laid 644 nets; the ECO's routed top +5.8 ps setup at SS, +5.5 ps hold
       at FF; +2.4 ps and +8.7 ps after the last stage, 0 router violations
     - ``make r15-top-layout`` at commit 249b56c's content
   * - ``rila_pli_r15`` on it
     - SIGNOFF PASS, 30 checks, 74 minutes: setup +7.5 ps at SS, hold +8.5
       ps at FF, clock slew 39.3 ps at TT, port skew 5.3 ps at SS, 137.39
       mW, drop 0.733% VDD and 0.504% VSS, frozen 6 of 6, 649 cells added,
       none of 1.3's removed, moved or resized, 2,510 nets routed again,
       mutants 27 of 30 and 15 of 20, coverage 99.0% and 98.6%, DRC 0 on
       194 windows (125 of the 493 that the ECO's wires cross); its
       figures are the record's
     - ``signoff run signoff/rila_pli_r15.toml --record -j 8``
       (``runs/rila_pli_r15_mend_dev_report.txt``)
   * - Engine idle power
     - 129.38 mW (1.4: 127.86 mW)
     - ``signoff run signoff/rila_pli_r15_idle.toml --only power``
   * - Own checks of 1.5 on it
     - 27 of 28 steps pass, each bad case failing as it must: stray runs,
       frozen list, summed drop 1.090% VDD and 0.902% VSS, the top's own
       drop 0.733%, lane feeds, four states, floorplan (55.9%), memory
       paths, SLVT 7.43% lane, 26.64% top alone, 11.19% flat, spares (lane
       1.78%, every cell within 40 um; top 46 of 48 islands whole, 180
       cells beyond 40 um, as at 1.3), scan shift of all 72 chains, power
       tables, budgets, bench figures, hand-off (42 of 42 arcs within 3 ps
       at each corner). ``r15-handoff-ports-bad`` first failed on its own
       expectation: it held the wrong corner to exactly one arc within 3 ps,
       5b1cf06's count, and the mended top has none, so the bad case now
       wants none, as for 1.4, and passes. ``r15-flat-timing`` fails (next
       row)
     - ``make r15-checks``, then ``make r15-handoff-ports-bad``
   * - Flat timing
     - -0.06 ps setup at SS in func and mbist on one endpoint, the output
       ``res_valid`` from ``u_core_rst.sync_q`` (5b1cf06's layout +1.25
       ps); its budget counts from a register behind ``u_merge_gate``,
       which hangs on ``clknet_leaf_5_clk`` like the launch register's
       branch, and with no event register on that net the capture edge
       moved 9.4 ps earlier against 8.1 ps for the launch; +3.22 ns in
       shift and capture, +6.1 ps hold at FF in every mode
     - ``make r15-flat-timing``, listed miss ``r15-flat-timing`` in
       ``signoff/pending``

Flat timing and random starts, after 249b56c
--------------------------------------------

Flat timing of the mended top missed by 0.06 ps at SS in func and mbist, on
the output ``res_valid`` from the core reset register ``u_core_rst.sync_q``
(previous section). The path's first net, ``_04917_``, carried the ECO's
split buffer ``r15_split_0`` 8.4 um from the driver's centre, where
legalization had put it: 14.4 um of wire against 6.1 um in 1.3's top. The
ECO puts each split buffer beside its driver, but it took fill out only
around the new cells' seeds, so the driver's rows had no free site and
all 16 split buffers went where the new cells had room, 6.2 to 25.9 um
from their drivers (read from the routed database of 249b56c's ECO).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - First try: fill cleared beside each split buffer as it is made
     - every buffer within 3.89 um, but repair then built other buffers,
       and the router stayed on 4 violations at lane 3's south-west corner
       (M2 metal spacing among 1.3's nets to its fill pins) for 19 minutes;
       stopped by hand, not kept
     - ``make r15-top-layout`` in the development tree
   * - Kept: after the last legalization, each split buffer beyond 4 um
       (``ECO_SPLIT_REACH``) moved back to its spot by the driver, fill
       there taken out, and legalized alone; the ECO stops if one is still
       beyond the reach
     - 16 moved, 2,242 fill cells taken out, at most 3.89 um from their
       drivers (reset 0.89 um), ``reports/r15.split.txt``; 615 cells added
       and 644 nets laid as before, 0 router violations; the ECO's routed
       top +11.3 ps setup at SS (+5.8 ps before), +6.9 ps hold at FF (+5.5
       ps before); +7.4 ps and +8.7 ps after the last stage
     - ``make r15-top-layout`` at commit 91ad1ea's content, 8 threads
   * - The reach check's bad input
     - ``ECO_SPLIT_REACH=0.5``: "16 beyond 0.50 um", the ECO stops
     - the ECO script alone, into a scratch folder
   * - Flat timing on the ECO's own extraction, before and after
     - +2.5 ps before, +7.6 ps after (sign-off's extraction gave -0.06 ps
       before), func at SS
     - ``scripts/flat_timing.tcl`` on the ECO's final netlist and SPEF,
       with the lane's sign-off run
   * - ``rila_pli_r15`` on it
     - SIGNOFF FAIL: gatesim 13 of 24, every run from random start 3
       failed ``verdict_ahead`` in lane 0's fill unit at the simulator's
       time 1000, at the run's start; every other check passed (next rows)
     - ``signoff run signoff/rila_pli_r15.toml --record -j 8``
   * - Flat timing on that run
     - +7.5 ps setup at SS in func and mbist (``res_valid`` from
       ``u_core_rst.sync_q``: +7.54 ps, was -0.06 ps), +165.8 ps at FF;
       hold +21.1 ps at SS and +6.1 ps at FF; the port budgets now count
       from another ``u_merge`` register, sign-off's pick
     - ``scripts/flat_timing.tcl`` sessions func and mbist at SS and func
       at FF, on that run's parasitics

The gate-level failure: the lane's reset register and the top's per-lane
register ahead of it start at any value, so a lane can read as in reset at
the first edge, which armed the assertions (row 38 of the review), and as
out of reset at the second, with its fill port register still random. The
core's reset reaches the lane's reset register at the third edge. This is
read from the RTL and the failure's time; the run was not traced. The
earlier layouts' netlists drew other random starts, and their runs passed.
The flags of the fill unit's and the fabric count's assertions now arm once
the lane's reset has been low at three edges in a row
(``eco/stray_fill/rtl.patch``). They are simulation-only: the lane
synthesized from the changed sources equals the earlier netlist byte for
byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``rila_pli_r15``, bench and gatesim, changed sources
     - bench 16 of 16, gatesim 24 of 24
     - ``signoff run signoff/rila_pli_r15.toml --only bench,gatesim -j 4``,
       on a clone of c8cfd9e with the development tree's layouts
   * - ``pli_lane_r15``, bench, gatesim, mutants and coverage, changed sources
     - bench 15 of 15, coverage 98.6% of lines and 98.3% of branches,
       mutants 27 of 30 (the same three survivors) and 20 of 20; gatesim
       errored on the clone's missing copy of the lane's synthesized
       netlist, and passed 24 of 24 once it was copied in
       (``--only gatesim``)
     - ``signoff run signoff/pli_lane_r15.toml --only
       bench,gatesim,mutants,coverage -j 4``, on the same clone

Sign-off from a clean checkout, commit 103e5a9
----------------------------------------------

``make signoff`` ran on a clean clone of 103e5a9 in a folder of its own,
with ``build/`` an empty link and an empty environment but for the tool
paths, with ``signoff/pending`` empty: 41 of 41 steps passed in 158 minutes
(``runs/r15_clean_report.txt``). ``.ci/run`` ran beside it on another clean
clone of the same commit, with an empty ``HOME``: "52 passed, 0 failed", 37
minutes.

.. list-table::
   :header-rows: 1

   * - Step or level
     - Result
   * - 1.0 to 1.3 rebuilt
     - every final DEF, netlist and GDS digest equal, the bad case failing
   * - 1.5 built
     - the lane's routed DEF and the top's final DEF equal byte for byte to
       the development tree's (lane of dac4f60's content, top of 91ad1ea's
       ECO); 16 split buffers within 3.89 um of their drivers
   * - ``pli_lane_r15 --release``
     - SIGNOFF PASS, 30 checks, ``record`` 20 of 20: setup +30.5 ps at SS,
       hold +6.0 ps at FF, 15.57 mW, drop 0.358% VDD and 0.398% VSS,
       gatesim 24 of 24, mutants 27 of 30 and 20 of 20, coverage 98.6% and
       98.3% (``runs/pli_lane_r15_final_release_report.txt``)
   * - ``rila_pli_r15 --release``
     - SIGNOFF PASS, 31 checks, 91 minutes, ``record`` 21 of 21: setup
       +11.9 ps at SS, hold +8.5 ps at FF, clock slew 39.4 ps at TT, port
       skew 10.2 ps at FF, 137.39 mW, drop 0.731% VDD and 0.504% VSS,
       gatesim 24 of 24, frozen 6 of 6, goals 4 of 4, 654 cells added, none
       of 1.3's removed, moved or resized, 2,573 nets routed again, mutants
       27 of 30 and 15 of 20, coverage 99.0% and 98.6%
       (``runs/rila_pli_r15_final_release_report.txt``)
   * - Idle power
     - lane 13.79 mW, engine 129.38 mW
   * - Own checks of 1.5
     - 28 of 28 steps, each bad case failing as it must: flat timing +7.5
       ps setup at SS in func and mbist, +3.22 ns in shift and capture,
       +6.1 ps hold at FF, SE pins in capture +5.45 ns setup at SS and +67.1
       ps hold at FF; summed drop 1.089% VDD and 0.902% VSS; the top's own
       drop 0.731%; SLVT 7.43% lane, 26.64% top alone, 11.19% flat; spares
       (lane 1.78%, every cell within 40 um; top 46 of 48 islands whole, 180
       cells beyond 40 um, as at 1.3); scan shift of all 72 chains; memory
       paths one level on all 239 macro inputs; hand-off 42 of 42 arcs
       within 3 ps at each corner
   * - DRC of the top over the ECO's wires
     - no violation in three draws (the clean run's, whose windows are the
       development run's seed 0, and seed 1): 274 of the die's 1,003
       windows, 164 of the 500 that the ECO's wires cross
       (``runs/r15_drc_windows.txt``)

Still open
----------

- DRC of the top has drawn 164 of the 500 windows that the ECO's wires
  cross, with no violation; the rest were not drawn.
- ``make r15-flat-held-gates``, 1.4's listed miss run on 1.5's sign-off
  runs, runs through as on 1.4 (the timer clocks registers behind a gate
  whose test enable is held), where it should stop.
