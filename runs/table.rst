Runs
====

Slack is at the slow corner with 5% derates and 27 ps of setup uncertainty,
in the ``func`` mode. Placed runs have ideal clocks and estimated wires.
DRC is not measured before routing. Overflow is that of the global route
that ``place-top`` runs as a congestion estimate, after its repair passes.
The area of a lane run is the design area (cells, taps and macros), and that
of a top placement is the cell and tap area outside the lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Lane first synthesis
     - Synthesis
     - -11.7
     - -71.4
     - not timed
     - n/a
     - n/a
     - 4,100.6
   * - Lane later synthesis
     - Synthesis
     - -35.5
     - -533.3
     - not timed
     - n/a
     - n/a
     - 4,103.7
   * - Lane placement, first synthesis
     - Detailed placement
     - +13.7
     - 0
     - +6.4
     - not run
     - not run
     - 4,634
   * - Lane placement, later synthesis
     - Detailed placement
     - +20.4
     - 0
     - +3.5
     - not run
     - not run
     - 4,639
   * - Top first synthesis, ``ring_rst_n`` bound 2.0 ns
     - Synthesis
     - -365.1
     - -13,131.9
     - not timed
     - n/a
     - n/a
     - 4,269.1
   * - Top first synthesis, ``ring_rst_n`` bound 4.0 ns
     - Synthesis
     - -28.8
     - -7,290.9
     - not timed
     - n/a
     - n/a
     - 4,269.1
   * - Top synthesis, later RTL
     - Synthesis
     - -23.4
     - -4,609.4
     - not timed
     - n/a
     - n/a
     - 4,346.8
   * - Lane synthesis, final RTL
     - Synthesis
     - -25.5
     - -325.2
     - not timed
     - n/a
     - n/a
     - 4,382.8
   * - Top synthesis, final RTL
     - Synthesis
     - -29.8
     - -3,294.8
     - not timed
     - n/a
     - n/a
     - 3,791.5
   * - Lane placement, final RTL, 1,005 sites
     - Detailed placement
     - +19.0
     - 0
     - +4.2
     - not run
     - not run
     - 4,949
   * - Lane placement, final RTL, 1,080 sites
     - Detailed placement
     - +50.2
     - 0
     - +6.4
     - not run
     - not run
     - 4,955
   * - Lane synthesis, wrappers kept whole
     - Synthesis
     - -32.6
     - -1,597.7
     - not timed
     - n/a
     - n/a
     - 4,410.5
   * - Lane placement, capture bands and wrappers kept whole
     - Detailed placement
     - +34.6
     - 0
     - +3.6
     - not run
     - not run
     - 4,983
   * - Top placement, earlier RTL, first flow
     - Detailed placement
     - -241.3
     - -116,278.0
     - +18.9
     - 0
     - not run
     - 6,254.5
   * - Top placement, final RTL, first flow
     - Detailed placement
     - -163.2
     - -30,089.9
     - +20.1
     - 0
     - not run
     - 6,071.9
   * - Top placement, final RTL, spine region and setup repair
     - Detailed placement
     - +40.9
     - 0
     - +31.3
     - 0
     - not run
     - 7,136.7
   * - Top placement, scan chains stitched, ``scan_en`` tree
     - Detailed placement
     - +37.0
     - 0
     - +28.5
     - 0
     - not run
     - 7,056.5
   * - Top placement, Vt recovery and second setup repair
     - Detailed placement
     - +53.7
     - 0
     - +28.6
     - 0
     - not run
     - not measured
   * - Lane clock tree, hold at FF
     - Clock tree and repair
     - +24.0
     - 0
     - +7.0
     - not run
     - not run
     - 5,086
   * - Lane global route, hold at FF
     - Global route and repair
     - +15.2
     - 0
     - +7.9
     - 0
     - not run
     - 5,108
   * - Lane detailed route, extracted, hold at FF
     - Detailed route, not closed
     - +20.8
     - 0
     - +6.6
     - n/a
     - 3
     - 5,108
   * - Lane placement, macros on M4 tracks
     - Detailed placement
     - +35.0
     - 0
     - +3.7
     - not run
     - not run
     - 4,980
   * - Lane clock tree, macros on M4 tracks, hold at FF
     - Clock tree and repair
     - +20.8
     - 0
     - +6.3
     - not run
     - not run
     - 5,084
   * - Lane global route, macros on M4 tracks, hold at FF
     - Global route and repair
     - +17.9
     - 0
     - +7.7
     - 0
     - not run
     - 5,117
   * - Lane detailed route, macros on M4 tracks, extracted, hold at FF
     - Detailed route
     - +25.1
     - 0
     - +7.1
     - n/a
     - 0
     - 5,117
   * - Top clock tree, hold at FF
     - Clock tree and repair
     - +4.1
     - 0
     - +5.1
     - not run
     - not run
     - 6,664
   * - Top global route, hold at FF
     - Global route and repair
     - +8.5
     - 0
     - +8.1
     - 0
     - not run
     - 6,864
   * - Lane sign-off, whole run
     - Routed, GDS and sign-off
     - +31.4
     - 0
     - +6.8
     - n/a
     - 0 judged
     - 3,810
   * - Lane, outline of the RTL freeze, 0.312 um straps
     - Route and extraction
     - +37.8
     - 0
     - +8.1
     - 0
     - 0
     - 5,124
   * - Lane sign-off pass, whole run
     - Routed, GDS and sign-off
     - +44.1
     - 0
     - +7.3
     - n/a
     - 0 judged
     - 3,815
   * - Top first route, M8 straps 1.6 um, 10.8 um apart
     - Route and extraction
     - -55.6
     - -55.6
     - +7.6
     - 0
     - 0
     - 6,904
   * - Top route, M8 straps 0.544 um, every strap landed
     - Detailed route, stopped
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 234
     - not measured
   * - Top route, landings thinned away from the macro columns
     - Route and extraction
     - +27.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,819
   * - Top, ring clock delayed, ECO, scan pins with nothing outside
     - ECO, GDS
     - +28.3
     - 0
     - +8.6
     - 0
     - 0
     - 6,914
   * - Top final, scan pins with 88.8 ps outside
     - ECO, GDS
     - +8.5
     - 0
     - +8.7
     - 0
     - 0
     - 6,950
   * - Top sign-off, whole run
     - Routed, GDS and sign-off
     - +15.1
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,658
   * - Top on the lane's landing pads, route and ECO
     - Routed and GDS
     - +8.5
     - 0
     - +8.7
     - n/a
     - n/a
     - 6,658
   * - Clean-checkout lane sign-off, whole run
     - Routed, GDS and sign-off
     - +44.1
     - 0
     - +7.3
     - n/a
     - 0 judged
     - 3,815
   * - Clean-checkout top sign-off, whole run
     - Routed, GDS and sign-off
     - +15.1
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,658
   * - QUERIES_DONE ECO on the final top
     - ECO routed, timing ECO, GDS
     - +8.8
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
   * - Changed top sign-off, whole run
     - Routed, GDS and sign-off
     - +12.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,668
   * - Spare stage on the routed lane
     - ECO placed and routed, GDS
     - +37.8
     - 0
     - +8.1
     - n/a
     - 0
     - n/a
   * - Spare stage on the final top
     - ECO placed and routed, GDS
     - +8.5
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
   * - Lane 1.2 sign-off, whole run
     - Routed, GDS and sign-off
     - +44.1
     - 0
     - +7.3
     - n/a
     - 0 judged
     - 3,871
   * - Top 1.2 sign-off, whole run
     - Routed, GDS and sign-off
     - +12.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,778
   * - Metal-only change of 1.3 on the final top
     - Metal ECO routed, GDS
     - +12.3
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
   * - Top 1.3 sign-off, whole run
     - Routed, GDS and sign-off
     - +12.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,778
   * - Lane 1.4 synthesis, gated
     - Synthesis
     - -20.9
     - -190.4
     - not timed
     - n/a
     - n/a
     - 4,063.0
   * - Lane 1.4 sign-off, first build
     - Routed, GDS and sign-off
     - +39
     - 0
     - +5
     - 0
     - 0 judged
     - 3,822.8
   * - Lane 1.4 sign-off, second build
     - Routed, GDS and sign-off
     - +13.0
     - 0
     - +0.6
     - 0
     - 0 judged
     - 3,860.4
   * - Lane 1.4 sign-off, final build
     - Routed, GDS and sign-off
     - +26.8
     - 0
     - +6.2
     - 0
     - 0 judged
     - 3,854.2
   * - Top 1.4 sign-off, whole run with --record
     - Routed, GDS and sign-off
     - +12.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,777.6
   * - Top 1.4 sign-off, whole run
     - Routed, GDS and sign-off
     - +12.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,777.6
   * - Lane 1.4, clean checkout, --release
     - Routed, GDS and sign-off
     - +26.8
     - 0
     - +6.2
     - 0
     - 0 judged
     - 3,854.2
   * - Top 1.4, clean checkout, --release
     - Routed, GDS and sign-off
     - +12.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,777.6
   * - Lane 1.5 sign-off, whole run with --record
     - Routed, GDS and sign-off
     - +23.4
     - 0
     - +6.2
     - 0
     - 0 judged
     - 3,821.2
   * - Top 1.5, ECO's last stage
     - Routed, extracted
     - +2.1
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
   * - Top 1.5 sign-off, whole run with --record
     - Routed, GDS and sign-off
     - +6.7
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,850.2
   * - Lane 1.5, clean checkout, --release
     - Routed, GDS and sign-off
     - +23.4
     - 0
     - +6.2
     - 0
     - 0 judged
     - 3,821.2
   * - Top 1.5, clean checkout, --release
     - Routed, GDS and sign-off
     - +6.8
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,852.7
   * - Lane 1.5 with kept BIST selects, sign-off with --record
     - Routed, GDS and sign-off
     - +30.5
     - 0
     - +6.0
     - 0
     - 0 judged
     - 3,854.4
   * - Lane 1.5 with kept BIST selects, clean checkout of 1cceb03, --release
     - Routed, GDS and sign-off
     - +30.5
     - 0
     - +6.0
     - 0
     - 0 judged
     - 3,854.4
   * - Top 1.5 on that lane, first hook-up, sign-off with --record (FAIL: clocks)
     - Routed, GDS and sign-off
     - +7.0
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,874.3
   * - Top 1.5, event registers hung again, ECO's last stage
     - Routed, extracted
     - +2.4
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
   * - Top 1.5, event registers hung again, sign-off with --record
     - Routed, GDS and sign-off
     - +7.5
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,870.5
   * - Top 1.5, split buffers by their drivers, ECO's last stage
     - Routed, extracted
     - +7.4
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
   * - Top 1.5, split buffers by their drivers, sign-off with --record (FAIL: gatesim)
     - Routed, GDS and sign-off
     - +11.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,870.9
   * - Lane 1.5, clean checkout of 103e5a9, --release
     - Routed, GDS and sign-off
     - +30.5
     - 0
     - +6.0
     - 0
     - 0 judged
     - 3,854.4
   * - Top 1.5, clean checkout of 103e5a9, --release
     - Routed, GDS and sign-off
     - +11.9
     - 0
     - +8.5
     - n/a
     - 0 judged
     - 6,870.9

Synthesis slack is by ideal clocks and fan-out wires, and synthesis does not
time hold. The records "Lane first synthesis", "Lane placement" and "Top
first synthesis" describe the earlier runs, and "Lane placement on the final
RTL" and "Top placement" the later ones. The three top runs on the final
RTL use the same floorplan, and only the last two have scan flops in. The
run with stitched chains is that of the record "Top scan chains". Its top
synthesis was the one in the integration build at the time, on which the
flow with open chains gave +38.1 ps rather than +40.9 ps. The two runs
with the wrappers kept whole are those of the record "Lane memory paths".
The run with Vt recovery is that of the record "Top Vt recovery", whose
top held 24.2% SLVT cells. The four lane runs with macros on M4 tracks are
those of the section "Macros on M4 tracks" of the record "Lane clock tree
and routing", where their pin blockages are described.
The two top runs with hold at FF are those of the record "Top clock tree".
Their overflow is that of the stage's own global route after repair, and
the lanes in them are timed by copies of the lane views that carry the
lane's insertion delay.
The sign-off row is that of the record "Lane sign-off". Its slack is the
sign-off run's own, over every mode and corner, its DRC counts only rules
that stock blocks do not break, and its area is the placed cell area that
sign-off reports (no fill, decap or taps).
The lane and top rows from the RTL freeze on are those of the records "Lane
supply straps and landings", "Top route" and "Lane sign-off pass". Their
slack is the flow's own after extraction in func, setup at SS and hold at
FF, and their area that of the flow's report: the lane's design area, and
the top's cell area outside the eight lanes (the design area less eight
lane outlines). The row "Lane sign-off pass" takes its figures from the
sign-off run, as the first sign-off row does, and so does "Top sign-off,
whole run" (record "Top sign-off"), whose area is the top's own cell area.
The row "Top on the lane's landing pads" is the top rebuilt after the lane's
abstract took its supply pins as pads (record "Top static drop at the
landings"), with the flow's own slack. The two clean-checkout rows are the
sign-off steps of one ``make signoff`` run on a fresh clone of commit
74422aa (record "Clean-checkout sign-off"), both SIGNOFF PASS.
The ECO row is the flow's own final report of the change of release 1.1,
and the row after it the changed top's sign-off run in the development
tree at commit c08eb3a, whose only failed check was ``levels`` (record
"QUERIES_DONE ECO"), with the top's own cell area.
The four rows of release 1.2 are those of the record "Spare cells": the
spare stage's own extraction in func (setup at SS, hold at FF) at each
level, and the sign-off runs of ``pli_lane_r12`` and ``rila_pli_r12`` in the
development tree at commit 99735c8's layouts, both SIGNOFF PASS, with the
area that sign-off reports (the top's own cells).
The two rows of release 1.3 are those of the record "Metal-only ECO of
release 1.3": the final stage's own extraction in func (setup at SS, hold at
FF, router violations of the 13 changed nets), and the sign-off run of
``rila_pli_r13`` in the development tree at commit 15d7333's content,
SIGNOFF PASS, with the top's own cell area.

The rows of release 1.4 are those of the record "Lane power recovery of
release 1.4": the synthesis of the gated lane, and the development tree's
sign-off runs of ``pli_lane_r14`` on its first and second builds, both
SIGNOFF FAIL on the static drop (and the second on port skew), and on its
final build at commit 08266a5's content, SIGNOFF PASS, with the lane's cell
area. The top row is the run of ``rila_pli_r14`` with ``--record`` on that
lane's views (29 checks passed, ``levels`` and ``record`` not, as its start
read the lane's run in progress), and the whole run after it at the same
content, SIGNOFF PASS, both with the top's own cell area.
The two clean-checkout rows of 1.4 are the sign-off steps of ``make
signoff`` on a fresh clone of commit 2b5b4db, both with ``--release`` and
both SIGNOFF PASS, with the figures of the development runs.
The 1.5 lane row is the development tree's sign-off run of ``pli_lane_r15``
at commit 8ea14c8's content, SIGNOFF PASS (record "Stray fill beats of
release 1.5"), with the lane's cell area. The top rows of 1.5 are those of
the same record: the last stage of the ECO on 1.3's final top, with its own
extraction in every mode (setup at SS, hold at FF, router violations), and
the development tree's sign-off run of ``rila_pli_r15`` at commit 8e4a88e's
content, SIGNOFF FAIL on gatesim, electrical and levels, with the top's own
cell area.
The two clean-checkout rows of 1.5 are the sign-off steps of ``make
signoff`` on a fresh clone of commit 5b1cf06, both with ``--release`` and
both SIGNOFF PASS, the top's after the slew repair of the last stage.
The last five rows are those of the mended 1.5 (record "Stray fill beats
of release 1.5", section "The mend after 5b1cf06"): the development tree's
sign-off run of ``pli_lane_r15`` on the lane with kept BIST select cells
(commit dac4f60's content), SIGNOFF PASS; the lane's ``--release`` step of
``make signoff`` on a fresh clone of 1cceb03, SIGNOFF PASS, in a run
stopped by hand during the top's step; the development run of
``rila_pli_r15`` on the first ECO with that lane, SIGNOFF FAIL on clock
slew; and the ECO of commit 249b56c, its last stage (the stage's own
extraction) and its development sign-off run, SIGNOFF PASS. Areas are the
lane's cell area and the top's own.
The rows after them are those of the section "Flat timing and random
starts, after 249b56c" of the same record: the ECO of commit 91ad1ea, its
last stage and its development sign-off run, SIGNOFF FAIL on gatesim alone,
and the two sign-off steps of ``make signoff`` on a fresh clone of commit
103e5a9, both with ``--release``.
