Spare cells
===========

Release 1.2 adds islands of spare cells to the lane and to the top, so
that a later fix can be made by a change of the metal layers alone, and
gives ``scan_en`` a port buffer at both levels. It is a placement ECO on
the final databases: 1.0's routed lane (``build/pli_lane/pli_lane.routed.odb``,
the lane has no timing ECO stage) and 1.1's final top
(``build/rila_pli_eco1/rila_pli.final.odb``). ``make r12-layout`` runs the
stage, ``eco/spares/spares.tcl``, on a copy of each start in
``build/pli_lane_r12/`` and ``build/rila_pli_r12/``, so that ``make`` still
rebuilds 1.0 and 1.1 exactly. There is no RTL change. Each level's stage
takes under two minutes at 8 layout threads and gives the same DEF at 4
and 8 threads.

The mix
-------

Every island holds the same 18 spare cells and 2 tie cells, all of masters
that the design already uses, none of them SLVT:

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - In an island
   * - Inverter, two drives
     - ``INVx1``, ``INVx4``
     - 2 and 1
   * - Buffer, two drives
     - ``BUFx2``, ``BUFx4``
     - 1 and 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 and 2
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1 and 1
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 and 1
   * - 2:1 mux
     - ``AO22x1`` with one more ``INVx1`` for the select
     - 1 and 1
   * - XOR2
     - ``XOR2x2``
     - 1
   * - Scan flop
     - ``SDFHx1`` (the design's scan flop)
     - 2
   * - Tie cells
     - ``TIELOx1``
     - 2

The kit has no 2:1 mux, so an AO22 and an inverter make one. The mix gives
a later fix an inverter or buffer to retime or split a net, the basic gates
for a small change of a decode, a mux for a select, an XOR for a compare,
and two flops for a new state bit or a retimed path. Every cell is
``<level's LEF name>_ASAP7_75t_L``. An island's cells are named
``spare_iNN_<function>_<k>`` and its ties ``spare_iNN_tie_<k>``, so
``spare_*`` finds every spare and tie, and ``make spares-map`` lists them.

Tie-off
-------

One tie drives every input of the island's gates, the other every input of
its two flops: ``D``, ``SI``, ``SE`` and ``CLK``. The outputs are left
open. A spare flop therefore sits in no scan chain and on no clock net, so
the chains, the clock tree and the BIST are those of 1.1. A flop on a tied
clock holds an unknown value, which drives nothing. Every spare and tie is
``dont_touch`` in the stage, so that the repair below cannot use them.

Placement
---------

``eco/spares/islands.py`` picks the island sites from the start's DEF. A
site is a point on the 1 um grid with at least three islands' area of fill
within 3 um, so that the island can be placed compactly in free sites. The
first sites are chosen greedily until every logic cell lies within 30 um
of one (the 10 um left of the 40 um goal is for the island's own spread),
and the rest where they shorten the cells' mean distance most, up to the
count that gives 1.75% of the level's logic cells. The stage then takes the
fill out, seeds each island's cells at its site with every start cell
locked, legalizes them into free sites, and lays the fill again after
routing. The islands sit in rows only: the lane's rows stop at the macro
halos and the top's rows lie only in the west-end region, the channels and
the spine, so the halos, straps and channels keep their rules.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spares and ties
     - Share of logic cells (with ties)
     - Farthest from a seed
     - Worst distance to a whole island
   * - Lane
     - 25
     - 450 and 50
     - 1.76% (1.96%) of 25,541
     - 6.5 um
     - 22.9 um
   * - Top
     - 48
     - 864 and 96
     - 1.78% (1.98%) of 48,510
     - 7.0 um
     - 31.8 um

The share and the distance come from ``eco/spares/spread.py``
(``make spares-spread-lane spares-spread-top``), which measures from each
logic cell's centre to the farthest member of the nearest island that holds
the whole mix. At the top the spine, the channels that hold rows and the
west-end region all hold islands (i00 to i02 stand in the west-end region),
and the cells by the north and south pins are within 32 um of one. Its bad
cases are a layout with one island removed (160 cells beyond 40 um) and one
with an island short of one NAND2 (``make spares-spread-bad``).

The lane's LEF abstract of 1.2 equals 1.0's byte for byte (``make
r12-lef-same``), since the spares fill free sites and change no pin,
obstruction or supply pad. The top's eight lane placements, its routing and
the lanes' landings are therefore unchanged.

Lane utilization, as the floorplan check counts it (cells and macros over
the core) and as sign-off measures the cell area:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area (sign-off)
     - Utilization
   * - 1.0 placed
     - 
     - 54.0%
   * - 1.0 routed
     - 3,814.7 um2
     - 55.5%
   * - 1.2 routed, without the spares
     - 3,814.9 um2
     - 55.5%
   * - 1.2 routed, with the spares
     - 3,871.4 um2
     - 56.1%

The floorplan check's band (54 +- 2.5%) is that of the placed lane, which
1.2 leaves as it is. The outline does not change.

The scan_en port buffer and the repair
---------------------------------------

``scan_en`` switches between shift and capture, so sign-off's
``electrical`` check wants a buffer at its port. 1.0 and 1.1 held it by
case analysis in every mode and gave it none. The stage puts
``scan_en_port_buffer`` (``BUFx4``) by the pin at each level and moves the
flow's tree onto its output. One repair then runs in ``capture`` with 1.2's
constraints, where ``scan_en`` is an input under the scan modes' 3.0 ns
budget: every start cell and every net but the ``scan_en`` tree's is held
``dont_touch``, so only the tree can gain buffers.

- Lane: 104 tree nets and 102 buffers reach 4,639 SE pins. Before the
  repair, capture missed hold by 18.6 ps at SS from ``scan_en`` to the SE
  pins. The port buffer and one hold buffer (``scan_en_repair_0``) left
  the SE pins at +37.6 ps of hold.
- Top: 311 tree nets and 309 buffers reach 5,433 SE pins and the eight
  lane pins. On placement estimates, the 16 ``QUERIES_DONE`` count
  registers' SE pins had 416 ps of slew against the 320 ps limit, on the
  171 um branch of ``scan_en_tree_1_17`` that 1.1's ECO gave them. Repair
  put six buffers on that branch and four on the long branch of
  ``scan_en_tree_2_0`` (``scan_en_repair_0`` to ``_9``). 1.1 passed
  sign-off with this branch because a constant net has no slew in the
  timer.

Timing on the stage's own extraction, before and after (flow figures):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS before, after (ps)
     - Hold at FF before, after (ps)
   * - Lane, func
     - +37.8, +37.8
     - +8.1, +8.1
   * - Lane, capture
     - +6,234.8, +6,238.0
     - -15.1, +8.1
   * - Top, func
     - +10.9, +8.5
     - +8.7, +8.7
   * - Top, capture
     - +3,225.4, +3,225.3
     - +8.7, +8.7

The before figures read 1.1's parasitics and the after figures the
stage's own extraction. The top's worst func setup path after the stage is
``fill_valid`` to ``u_fill_dist.beat_data[243]`` at +8.5 ps, against
+8.8 ps for the same path in 1.1's own final report, so the stage costs it
0.3 ps. The figures of sign-off follow.

The change against the start
----------------------------

Sign-off's ``frozen`` check keeps ports, pins, pin order, outline,
placement, clock tree and logic, with ``spare_*`` excepted (the spare
flops' tied clock pins count as new clock sinks). The buffers of the port
and the repair are buffers, which ``logic`` allows. The bounds are derived
in the configurations: islands times 20 cells, one port buffer, and at
most one repair buffer for each tree net; two nets for the port buffer and
each repair buffer, one for each tie, and one ripped-up neighbour for
each.

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Moved
     - Resized
     - Rerouted
   * - Lane
     - 502 of at most 605
     - 0 of 0
     - 0 of 0
     - 0 of 0
     - 124 of at most 520
   * - Top
     - 971 of at most 1,272
     - 0 of 0
     - 0 of 0
     - 0 of 0
     - 229 of at most 1,440

Leakage
-------

``make r12-leakage`` sums the spares' leakage at TT from the kit's
Liberty. Each lane's 500 spare cells leak 0.574 uW (0.14% of the lane's
425.2 uW with its SRAMs), and the top's 960 leak 1.103 uW. The engine's
spares add 5.70 uW in all, eight lanes included. SS leaks about seven
times as much.

Sign-off
--------

Both configurations include the locked limits and read 1.1's RTL and
bench, since 1.2 changes no RTL. In the development tree, each ran whole
with ``--record`` on the layouts that a clean checkout rebuilds (DEF
digests ``13b6e05b`` and ``8df88598``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``pli_lane_r12``
     - SIGNOFF PASS, 29 checks
     - +44.1 ps (1.0: +44.1)
     - +7.3 ps (1.0: +7.3)
     - 35.29 mW (1.0: 35.29)
   * - ``rila_pli_r12``
     - SIGNOFF PASS, 30 checks
     - +12.9 ps (1.1: +12.9)
     - +8.5 ps (1.1: +8.5)
     - 294.95 mW with the lanes (1.1: 294.94)

Sign-off's equivalence check passed at both levels, so the spares change
no function. Its ``electrical`` check passed with the new port buffers. The
top's ``levels`` check read the lane run through ``report`` in its
``[[macro]]``. The top timed 61,217 endpoints against 1.1's 55,776, the SE
pins of capture among them.

The own checks of 1.2 passed in the development tree: flat timing
+5.2 ps setup at SS (func and mbist) and +7.3 ps hold at FF in every mode,
the summed drop
1.165% (VDD) and the top's 0.731%, four states, both floorplans, the memory
paths (8.1 um at most), the Vt mix (lane 4.67%, top 26.17% SLVT), the scan
shift through all 72 chains with 960 spares exempt at the top and 500 in a
lane, and the hand-off with 42 of 42 port arcs within 3 ps. At the SE pins
in capture, flat: +5.36 ns setup at SS and +89.8 ps hold at FF, both in the
lanes (+6.08 ns and +109.2 ps at the top's own). Timed with 1.2's
constraints, 1.0's lane misses hold at its SE pins by 14.2 ps; the port
buffer and the repair of the stage mend it.

Flat setup and the port budgets' reference
------------------------------------------

Flat timing first gave +10.5 ps of setup at SS, on the path of 1.1's
+5.0 ps: ``u_core_rst.sync_q`` to the ``res_valid`` output. The 5.5 ps were
traced in the development tree, with ``scripts/flat_timing.tcl`` and a
report script of a few lines (``report_checks`` from the register's clock
pin to the port, then ``set_output_delay`` of the same 445 ps counted from
another register, and the report again):

- With the router's own parasitics (``rila_pli.final.spef`` of each top,
  ``pli_lane.routed.spef`` of each lane, fill and tap cells taken out of
  the netlists), the path has 12.0 ps of slack on 1.1's layout and 11.9 ps
  on 1.2's. The spares' wires did not move it.
- The output budget counts from the register whose clock arrives nearest
  the mean clock arrival. On 1.2's sign-off parasitics, several top
  registers arrive at the mean, 354.6 ps, to a tenth of a picosecond. The
  top's sign-off run chose
  ``u_merge.u_root.g_input[1].u_bank.head_id[1][22]``, and the flat
  session chose ``u_result_arb.queue_id[2][23]``. The flat check admitted
  the difference, since the two arrive within its 2 ps tolerance.
- The two share different lengths of the clock tree with the launching
  register, so the clock reconvergence credit of the path differs: 32.44 ps
  from the flat session's pick, 28.90 ps from sign-off's. With the early
  arrival 0.9 ps earlier too, counting from sign-off's register gives
  +5.21 ps in place of +10.52 ps.

The arrival tolerance does not bound the reconvergence credit, so the flat
figure depended on a tie between registers. ``scripts/flat_timing.tcl``
now counts the port budgets from the sign-off run's own register: while
the constraints are read, the query for a clock's register clock pins
answers with that register alone. The session's own pick is still found,
held within 2 ps of sign-off's, and printed. A sign-off reference that is
no register of the top stops the session; ``r12-flat-timing-bad`` shows
it. The eight sessions then gave +5.2 ps setup at SS in func and mbist,
with everything else as before. The remaining 0.2 ps against 1.1's
+5.0 ps were not traced: 1.1's flat run needs 1.1's whole sign-off run
(``make signoff-1.1``), which was not run here. The figures of 1.0's and
1.1's records were made before this change.

What would recover the margin: the path runs from the reset synchronizer's
output through an OA222, six buffers and a NOR2 to ``res_valid`` (766.6 ps
at the port against 771.8 ps required). Its largest single delay is the
wire from ``rebuffer16066`` to ``rebuffer16146``, 26.6 ps with a slew of
90 ps at its end. A repeater on that wire, or a copy of the synchronizer's
register placed near the result port, are the fixes to try first; neither
was tried, since 1.2's repair is held to the spares and ``scan_en``.

Clean checkout and release
--------------------------

``make signoff`` on a clean clone of commit 6986ed7 (``build/`` an empty
link) ran 34 steps in 106 minutes and passed 33; the step that failed,
``r12-budget-table``, read 1.0's lane sign-off run, which a clean clone
does not have, and commit 4c88139 points it at lane 1.2's run.

The release was then made from one clean clone of commit 84cc369, in a
folder of its own beside the locked limits, with ``build/`` an empty link:

- ``make signoff`` passed all 34 steps in 105 minutes (09:08 to 10:53 on
  2026-12-24). It rebuilt 1.0 and 1.1 with all 9 release digests equal,
  built 1.2 to the same DEF bytes as the development tree and to the same
  GDS layout content (the GDS writer stamps the time into each structure
  header), so the DRC draws of the record "DRC coverage by seed" are of
  these layouts.
- ``pli_lane_r12`` gave SIGNOFF PASS with 30 checks in 13 minutes and
  ``rila_pli_r12`` with 31 in 71 minutes, at ``-j 8``; ``lock`` passed in
  both. Their figures are those above.
- The own checks gave the figures above, flat timing with the reference
  of the top's sign-off run (+5.2 ps setup at SS, +7.3 ps hold at FF), and
  every bad case failed as it must.
- On the same clone, ``signoff run --release`` with its own ``--out``:
  ``pli_lane_r12`` SIGNOFF PASS, 30 checks, 19 minutes at ``-j 6``;
  ``rila_pli_r12`` SIGNOFF PASS, 31 checks, 75 minutes at ``-j 8``; the
  two ran at once. Their DRC drew 36 of the lane's 96 windows and 201 of
  the top's 1,003, with no violation.

Excerpts: ``runs/pli_lane_r12_clean_report.txt`` and
``runs/rila_pli_r12_clean_report.txt`` (verdict lines), and
``runs/pli_lane_r12_release_report.txt`` and
``runs/rila_pli_r12_release_report.txt`` (with each check's notes).

Not checked
-----------

- The spares are not exercised: no test drives a spare input or reads a
  spare output, and the stage's repair cannot use them. Their cells are
  checked by DRC, LVS and the equivalence check (which sees them as
  logic without an observed output).
- The spread check reads no nets, so it does not see whether the ties are
  wired. The floorplan and scan checks' exemption does read the wiring.
- A metal-only change on these spares has not been tried. The integration
  notes, section "Spare cells", say how one is made.
