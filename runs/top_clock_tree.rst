Top clock tree
==============

The placed top of the record "Top Vt recovery" (+53.7 ps with ideal
clocks, 24.2% SLVT) was taken through its clock tree, repair and a global
route by ``flow/rila_pli/clock.tcl``, run with::

    make clock-top TOP_DIR=build/topcts LAYOUT_THREADS=4 \
      -o build/topcts/rila_pli.placed.odb \
      -o build/pli_lane/views/pli_lane_slow.lib -o build/pli_lane/views/pli_lane_fast.lib

in a copy of ``build/rila_pli``'s synthesis, floorplan and placed
databases. The stage loads the slow and the fast corner in one session.
Setup is read at SS and hold at FF, in the ``func`` mode unless named. The
final stage took 60 s and 113 s of wall time in two runs on 4 threads,
with the same results. No detailed route was started.

Cause
-----

The committed script stopped on its own checks, and its tree was unusable::

    [INFO CTS-0901]  Latency 1608.6 - 1768.0 ps, skew 159.3 ps, largest slew at a register 4956.7 ps, wire 8454 um
    flow: cts worst setup slack -1499.0, hold -326.5

The lane views are written from the placed lane with an ideal clock, so
the ``clk`` pin of ``pli_lane`` carries the whole leaf load of the lane
(2,269 fF at SS) and a clock tree path of 0 ps. The tree builder tried to
drive eight such pins and built a chain 67 levels deep. The views' arcs
also count from the pin, which would time the lanes' registers 192 ps early
once the top's clock is propagated.

Two smaller faults were found on the way. ``read_constraints`` sources the
platform's wire values, which put the clock wires back at 51 ohm/um after
the constraints were read again with ``clock_tree_built`` set. The check of
the constraints then listed 53 inputs as unconstrained endpoints. They are
the ``qcmd_data`` bits 3 to 7 and 16 to 63, which the RTL does not read
(the RTL reads only bits 15:8 and 2:0).

Fix
---

The stage writes a clocked copy of each lane view under
``build/topcts/views`` and reads that instead. In the copy, ``clk`` has a
load of 2.5 fF (BUFx12f's input, 2.26 fF at SS and 2.71 fF at FF, and the
0.18 fF of pin wire in the routed lane's SPEF). Its clock tree path is the
lane tree's mean insertion at its registers from the record "Lane clock
tree and routing" (192.1 ps at SS, 118.1 ps at FF). Every clocked arc is
moved by the same amount: output arcs and hold grow, and setup shrinks.
The tree builder balances the lane pins against that path, and timing
through the lanes then counts from the lanes' registers. A path report
showed the lane's clock-to-output arc at 444.9 ps and no second count of
the insertion.

``set_clock_latency`` on the lane pins was not used, because the layout tool times
a pin with a latency of its own as ideal, also behind a tree, and the arcs
would still count from the pin.

The tree is built with ``-max_skew 30 -max_slew 60`` from BUFx12f and
BUFx16f alone. With BUFx4 and BUFx8 in the list, as ``setup.tcl`` gives
it, the branches to the far lanes ended in BUFx4 stages of 65 ps, and the
whole tree waited for them. The constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean
arrival at the top's registers. Setup and hold are repaired in ``func``
with a hold margin of 5 ps, and hold again in ``mbist``, ``shift`` and
``capture``.

On the global routes, ``repair_design`` is left out. There it buffers
nets over the lanes against crosstalk (12,455 buffers in one trial), and
the incremental route then failed with ``GRT-0232``. ``test_mode`` and
``mbist_en`` run unbuffered from the west edge to all eight lanes, and on
the routes their slew reached 2.9 ns (29 pins over the 320 ps limit). They
are buffered by ``repair_design -case_ports`` with every other net held by
``set_dont_touch`` (51 buffers in 4 nets). Setup is then repaired toward
10 ps, because the incremental route after the repair took 5 to 8 ps back,
and hold is repaired in all four modes.

Tree
----

The tree builder placed 150 buffers for the 5,357 sinks of ``clk`` (4 to
12 levels) and 24 for the 73 of ``ring_clk``::

    [INFO CTS-0901]  Latency 182.1 - 381.8 ps, skew 199.7 ps, largest slew at a register 52.2 ps, wire 7917 um
    [INFO CTS-0901]  Latency 275.2 - 286.0 ps, skew 10.7 ps, largest slew at a register 41.0 ps, wire 1467 um

Its ``clk`` range runs from the lane pins to the top's registers, so its
skew figure is not the skew between registers. The stage prints its own
figures, in which a lane's registers stand at its pin plus the insertion
of its view (in ps):

.. list-table::
   :header-rows: 1

   * - Point
     - SS, tree
     - FF, tree
     - SS, global route
     - FF, global route
   * - Top registers (5,349)
     - 365.5 to 374.2
     - 225.6 to 240.7
     - 415.7 to 428.1
     - 263.4 to 280.5
   * - Mean at the top registers
     - 369.4
     - 231.4
     - 422.7
     - 272.8
   * - Lane clock pins (8)
     - 179.7 to 186.4
     - 113.3 to 122.5
     - 236.5 to 251.0
     - 157.7 to 171.0
   * - Lane registers
     - 371.8 to 378.5
     - 231.4 to 240.6
     - 428.6 to 443.1
     - 275.8 to 289.1

On the global routes the lanes' registers are clocked 6 to 20 ps after the
mean of the top's registers at SS and 3 to 16 ps after it at FF, and the
top's own registers spread over 12 ps and 17 ps. ``report_clock_skew``
takes the lane pins as registers and reads 257 ps, which is not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - After the tree and repair
     - Global route and repair
   * - Setup WNS, TNS at SS (ps)
     - +4.1, 0
     - +8.5, 0
   * - Hold WNS, TNS at FF (ps)
     - +5.1, 0
     - +8.1, 0
   * - Hold in ``mbist``, ``shift``, ``capture`` (ps)
     - +5.1 each
     - +8.1, +8.0, +8.0
   * - Slew, load and fanout violations
     - 0
     - 0
   * - Cell and tap area outside the lanes (um2)
     - 6,664
     - 6,864

The routed top holds 2,163 hold buffers. The repairs reported 1,203 after
the tree and 963 on the routes. After the tree and before repair the
slack was -180.2 ps of setup at SS and -28.1 ps of hold at FF. ``make check-vt-top
TOP_PLACED_DEF=build/topcts/rila_pli.grouted.def`` gave::

    vt_share: rila_pli.grouted.def: 47569 logic cells, LVT 37679, SLVT 9890 (20.79%), other 0
    vt_share: PASS: SLVT at most 28% of cells, LVT otherwise

The global route ended without overflow, on 20.5% of the resources::

    Total          7851262       1611440           20.52%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (207.5, 0.0) (209.8, 2.3) um: 132% of what detailed routing can fill; 4.4% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 1060691 um

Trials
------

Each row is a run of the same stage, read on the global routes after
repair. The second was run in ``build/topcts2`` with ``CTS_BUFFERS``
given on the command line.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Mean insertion at SS (ps)
     - SLVT share
   * - Committed script, at the tree
     - -1,499.0
     - -326.5 (SS)
     - 1,608.6 to 1,768.0 (range)
     - not measured
   * - Clocked views, buffers of ``setup.tcl``
     - -34.8 (TNS -52.4)
     - +7.9
     - 442.5
     - not measured
   * - BUFx12f and BUFx16f
     - +2.8
     - +8.1
     - 421.0
     - not measured
   * - Test modes repaired on the routes
     - -5.4 (TNS -7.6)
     - +8.1
     - 422.9
     - 15.5%
   * - Setup aimed at 10 ps on the routes
     - +13.1
     - +8.1
     - 422.2
     - 19.8%
   * - Mode nets buffered (final)
     - +8.5
     - +8.1
     - 422.7
     - 20.8%

The run that aimed at 10 ps still had the 29 slew violations on
``test_mode`` and ``mbist_en``.

Open points
-----------

- The insertion delays are those of the placed lane's tree. The routed
  lane gives 185 ps and 114 ps, which would clock the lanes' registers
  about 7 ps and 4 ps earlier. The clocked copy stands in for lane views
  written from the clocked lane, which ``make views-lane`` does not yet
  make, and it moves every arc by the mean, not by each register's own
  insertion.
- The worst path after the tree runs from ``scan_in[0]`` to the scan input
  of ``u_ring_node.addr_q[0]`` (a ``ring_clk`` register at x = 456 um, not
  by the west edge). Its input delay counts from the mean ``clk`` arrival,
  which ``-ignore_clock_latency`` on the crossing bound does not remove,
  so the 400 ps of insertion fall on this path. Repair closed it here.
- The hot spot of 132% at the south edge of the spine was not examined,
  and the detailed route that would show its cost was not run.
- Setup in the test modes and sign-off were not run.
