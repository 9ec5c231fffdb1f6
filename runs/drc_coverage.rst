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
