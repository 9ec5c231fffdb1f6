Clean-checkout sign-off
=======================

``make signoff`` ran once, end to end, on a fresh clone of commit 74422aa
with ``build/`` an empty link to a folder of its own, at
``SIGNOFF_THREADS=8``, with no other layout or sign-off run on the machine
until its top sign-off step had started. It took 60 minutes and ended "25
passed, 0 failed". Both sign-off steps ran without ``--record``, so the
check ``record`` compared their figures with ``runs/signoff.csv`` and
passed at both levels (19 and 20 items); no figure was recorded again.

The lane's routed DEF and the top's final DEF of this run are byte for
byte those that the same scripts gave on the development tree at 8
threads.

Two earlier attempts did not count. One on commit 5fc69fc ended "20
passed, 5 failed": its top sign-off run was ended by the kernel's
out-of-memory killer while a second clone ran beside it, and it found
three faults of the own checks (the landing-pitch check counted one landing
on each of the lane's new supply pads, the top drop check of that commit
still added the timer's power, and the budgets table's unparsed bad case
lacked its lane-pin files), fixed in the commits after it. The second, on
85fefeb, lost its top sign-off run to the same killer after 7 minutes.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``lane-layout``, ``top-layout`` (synthesis to GDS, views, pictures)
     - 31 s, 187 s
     - pass; top +8.5 ps setup at SS, +8.7 ps hold at FF in the flow
   * - ``lane-sources``, ``lane-sources-bad``
     - 1 s
     - 213 landings a net, the same in all eight lanes, one pad at each;
       the whole straps fail
   * - ``signoff-lane``
     - 404 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff-top``
     - 2,637 s
     - SIGNOFF PASS, 30 checks
   * - ``flat-timing``
     - 63 s
     - pass in all four modes at SS and FF, +12.5 ps setup, +7.3 ps hold
   * - ``check-ir-sum``
     - 0 s
     - VDD 0.434% + 0.727% = 1.161%, VSS 0.441% + 0.506% = 0.947%
   * - ``check-top-drop``, ``check-top-drop-bad``
     - 107 s, 105 s
     - 0.727% VDD, 0.506% VSS, as sign-off; whole straps 2.688%, fail
   * - ``four-state``
     - 8 s
     - no control output unknown after the resets acted
   * - ``check-floorplan-lane``, ``check-floorplan-top``
     - 1 s, 16 s
     - 54.0%, channels 7.998 um, ratio 3.60, landings at most 10.80 um
       apart on all 22 straps of every lane
   * - ``check-memory-paths``
     - 3 s
     - worst 8.11 um, one mux level
   * - ``check-vt-lane``, ``check-vt-top``
     - 1 s, 7 s
     - SLVT 4.8% lane, 26.7% top alone, 9.0% flat
   * - ``scan-shift-lane``, ``scan-shift-top``
     - 3 s, 13 s
     - all 72 chains shift
   * - ``budget-table``, ``budget-table-bad``, ``cell-breakdown``,
       ``cell-breakdown-bad``
     - 7 s
     - tables of the plan written; the bad cases fail
   * - ``handoff``, ``handoff-lef-bad``, ``handoff-ports-bad``
     - 23 s
     - every view written, 40 of 40 port arcs within 3 ps of the top's
       own timing at each corner; the bad cases fail

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, SS, every mode
     - +44.1 ps
     - +15.1 ps (lanes by their views)
   * - Hold slack, FF, every mode
     - +7.3 ps
     - +8.5 ps
   * - Power at TT, workload
     - 35.3 mW
     - 294.9 mW
   * - Static drop
     - 0.44% (VSS), fed at the landings
     - 0.727% VDD, 0.506% VSS, from the M9 straps to the lanes' pads
   * - Clock latency and skew at SS
     - 184.6 ps mean insertion
     - 353.4 ps, 32.6 ps skew
   * - DRC (sampled windows)
     - 0 violations, 36 of 96 windows
     - 0 violations, 201 of 1,003 windows
   * - Mutants
     - 26 of 30, 18 of 20
     - 27 of 30, 16 of 20

The excerpts of both reports are ``runs/lane_signoff_clean_report.txt``
and ``runs/top_signoff_clean_report.txt``, and the pictures
``runs/pli_lane_routed.png`` and ``runs/rila_pli_routed.png`` come from this
run. The further DRC draws are in the record "DRC coverage by seed".

Not covered: the SRAM views have typical timing and power only, so every
figure that rests on them is an estimate, and slow and fast parasitics come
from ASAP7's one set of RC rules.
