DRC coverage by seed
====================

The sign-off command's ``drc`` check runs the flow's KLayout deck on a
sample of 10 um windows: 36 of the lane's 96, and 201 (a fifth) of the
top's 1,003. Further ``--seed`` values draw other windows. Each seed below
was a run of its own, ``signoff run signoff/LEVEL.toml --only drc --seed N
-j 2 --out build/drc_LEVEL_sN``, on the same GDS as the whole runs (the lane
of the record "Lane sign-off pass", and the top rebuilt on the lane's
landing pads, record "Top static drop at the landings"). Seed 0 is the
draw of the whole run.

``scripts/drc_windows.py`` places each drawn window by the poly and active
shapes that its clip kept, which reach about a micron past the window, and
counts the windows drawn at least once. It reads ``violations.txt`` for the
markers of each run.

Lane
----

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows drawn
     - New windows
     - Markers (all in stock rules)
     - Violations
   * - 0 (whole run)
     - 36
     - 36
     - 36,591 in 10 rules
     - 0
   * - 1
     - 36
     - 15
     - 36,675 in 10 rules
     - 0
   * - 2
     - 36
     - 6
     - 37,345 in 9 rules
     - 0
   * - 3
     - 36
     - 6
     - 35,581 in 10 rules
     - 0
   * - 4
     - 36
     - 2
     - 37,290 in 10 rules
     - 0
   * - 5
     - 36
     - 3
     - 37,233 in 10 rules
     - 0
   * - 6
     - 36
     - 1
     - 38,078 in 10 rules
     - 0

Seven draws reached 69 of the 96 windows (72%), and the last three added
only six. The draw does not take windows evenly. The windows that no seed
drew lie mostly over the SRAM column at the lane's west edge, where the kit
has no layout and the deck sees only the macros' LEF pins, and in the
column at the east edge, which the 10 um grid cuts to 8.9 um. Every marker lies in the ten rules that stock
blocks break too (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2,
M4.S.3, M4.S.4, M4.S.5, V0.S.1, V2.M3.AUX.2 and V4.M5.AUX.2), which the
command does not judge, so no seed found a violation.

Top
---

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows drawn
     - New windows
     - Markers (all in stock rules)
     - Violations
     - Time
   * - 0 (whole run, the top before the pads)
     - 201
     - 192
     - 146,709 in 15 rules
     - 0
     - 19 min in the whole run
   * - 1
     - 201
     - 84
     - 147,840 in 15 rules
     - 0
     - 80 min
   * - 2
     - 201
     - 57
     - 151,062 in 15 rules
     - 0
     - 80 min
   * - 3
     - 201
     - 51
     - 151,081 in 15 rules
     - 0
     - 81 min

Four draws reached 384 of the top's 1,003 windows (38%), not most of them.
The script placed 191 to 194 of each draw's 201 windows apart, so the
count is a few windows low. Each seed took 80 minutes at two cores while
other runs shared the machine, and the seeds stopped there. The markers lie
in 15 stock rules: the lane's ten, and LIG.SDT.S.8, M5.S.5, V1.S.4,
V5.M6.AUX.2 and V7.M8.AUX.2, the last two on the top's supply stacks. No
seed found a violation. The lane's windows inside the top are the lane's
own layout, which the lane's seeds cover.

Changed top of release 1.1
--------------------------

The changed top (record "QUERIES_DONE ECO") was drawn in three seeds:
seed 0 in its whole sign-off run, and seeds 1 and 2 as runs of their own
(``signoff run signoff/rila_pli_eco1.toml --only drc --seed N -j 2 --out
build/drc_eco1_sN``). Each seed peaked at 2.9 GB of resident memory, so
several can run beside a whole sign-off run, and took 70 and 75 minutes
at two cores on a shared machine.

``scripts/drc_windows.py --marks`` takes boxes of what the ECO changed
(``eco/queries_done/marks.tcl``): every cell that 1.0's final DEF lacks,
fill aside (in 73 windows), and the pin span of each of the 808 nets that
the ECO stage rerouted (in 350 windows). A net's span is larger than its
wires, so the count of windows with rerouted nets is high.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows drawn
     - New windows
     - Windows with a new cell or rerouted net
     - Markers (all in stock rules)
     - Violations
   * - 0 (whole run)
     - 201
     - 192
     - 105
     - 146,803 in 15 rules
     - 0
   * - 1
     - 201
     - 83
     - 114
     - 148,551 in 15 rules
     - 0
   * - 2
     - 201
     - 56
     - 105
     - 151,641 in 15 rules
     - 0

The three draws reached 331 of the 1,003 windows (33%): 60 of the 73
windows that hold a new cell, and 180 of the 350 that a rerouted net spans.
A seed draws the same windows on either layout. Seeds 0 to 2 on the
changed top and seeds 0 to 3 on 1.0 placed one window apart (seed 1) and
otherwise the same windows, so seed 3 would add nothing new on the changed
top, and only seeds from 4 on add coverage at either level. No seed found a
violation.

Release 1.2
-----------

The spare islands put new cells in 41 of the lane's 96 windows and 74 of
the top's 1,003, so both 1.2 layouts were drawn afresh: seed 0 in each
level's whole sign-off run in the development tree, and seeds 1 to 6 (lane)
and 1 to 8 (top) as runs of their own (``signoff run
signoff/pli_lane_r12.toml --only drc --seed N -j 2 --out
build/drc_lane_r12_sN``, and the same for ``rila_pli_r12``), several side
by side. A lane seed took 12 to 15 minutes at two cores, a top seed 65 to
71 minutes. The seeds ran on the layouts of commit 99735c8, whose DEF
digests (lane ``13b6e05b``, top ``8df88598``) the clean-checkout run of
1.2 is compared with. ``scripts/drc_windows.py --marks`` takes each
island's box from the spare map.

.. list-table::
   :header-rows: 1

   * - Level, seed
     - New windows
     - Windows with spares drawn
     - Violations
   * - Lane, 0 to 6
     - 36, 15, 6, 6, 2, 3, 1
     - 38 of 41
     - 0
   * - Top, 0 to 8
     - 194, 81, 57, 51, 45, 25, 31, 22, 23
     - 65 of 74
     - 0

The lane's seven draws reached 69 of its 96 windows (72%) and the top's
nine reached 529 of 1,003 (53%), so most windows of each 1.2 layout have
been drawn, and no draw found a violation. Every marker lay in the stock
rules that sign-off does not judge (about 37,000 a lane draw and 150,000 a
top draw, in 9 to 15 rules). The windows with spares that no seed drew are
3 in the lane and 9 at the top.
