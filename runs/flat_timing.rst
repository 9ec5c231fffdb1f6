Flat timing
===========

``make flat-timing`` timed the final top with its eight lanes flat, in
every mode at the slow (SS) and fast (FF) corners, one session each, as
the step ``flat-timing`` of the clean-checkout ``make signoff`` run at
commit 74422aa (record "Clean-checkout sign-off", 63 s at 8 threads). Each session read both levels'
sign-off netlists (``layout/final.v``) and extracted parasitics
(``parasitics/SS.spef`` and ``FF.spef``) from ``build/signoff/rila_pli``
and ``build/signoff/pli_lane``, the lane's once for each of the eight
instances by its path, and the top's constraints of the mode with the
clocks propagated. Every loaded net was annotated, and all 477 connected
lane ports had their nets in the lane's parasitics.

The table is ``runs/flat_timing.csv``, which ``scripts/flat_summary.py``
wrote. Every mode and corner passes, setup and hold, with no violating
endpoint.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Before the fix, setup (ps)
   * - func, mbist
     - SS
     - +12.5
     - +23.2
     - -19.8 (2 endpoints)
   * - func, mbist
     - FF
     - +165.5
     - +7.3
     - +142.8
   * - shift, capture
     - SS
     - +3,204.2
     - +23.2
     - +3,204.2
   * - shift, capture
     - FF
     - +3,550.2
     - +7.3
     - +3,550.2

Cause and fix
-------------

The earlier run missed on two output ports in func and mbist at SS,
``res_valid`` at -19.8 ps and ``res_id[10]`` at -8.8 ps, while the top's
sign-off run passed them. Side by side, the two reports of the
``res_valid`` path from ``u_core_rst.sync_q`` agree on the launch (clock at
the register 382.3 ps, data at the port 754.9 ps in flat timing) and
differ in the reference of the output budget. Sign-off counts the budget
from a top register, ``u_fill_dist.beat_data[45]``, whose clock arrives at
379.3 ps at SS. With the lanes flat, the helper that the constraints
source for the mean clock arrival averaged every register of the engine,
36,000 of them in the lanes, and chose ``g_lane[3]...u_fill.beat_data[376]``,
whose clock arrives at 313.5 ps, so the required time of every output
moved 65.8 ps earlier. That accounts for the whole difference: the sign-off
run's own output check of the path gives +45.3 ps, and -19.8 + 65.8 =
+46.0 ps. The +55.2 ps quoted before was the path from the ``rst_n`` port,
which is timed by ``set_max_delay`` and has no reference.

``scripts/flat_timing.tcl`` now reads the constraints while the register
query leaves out every cell of a lane, as the top's sign-off run does, where
each lane is one macro. It then checks the reference of each clock against
the one that the top's sign-off run wrote into its
``timing/MODE/CORNER/effective.sdc``: a different register must arrive
within 2 ps of it. In this run the mean over the top's 5,349 registers of
``clk`` fell between two registers of equal arrival (353.5 ps, midway
between early and late), and for ``ring_clk`` the two references arrive
0.5 ps apart. A reference inside a lane fails the session; the bad case
``lane_reference`` of ``make flat-timing-bad`` shows it.

Since release 1.2 the session counts the port budgets from the sign-off
run's own register, not from its own pick, and holds its own pick within
2 ps of it as before. Registers that arrive at the same time share
different lengths of the clock tree with a launching register, so the pick
moved the clock reconvergence credit by up to 5.3 ps (record "Spare cells",
section "Flat setup and the port budgets' reference"). The figures above
were made before that change.

The worst setup path at SS is now the ``fill_valid`` input, +12.5 ps, against
the top sign-off run's +15.1 ps. The worst hold paths are inside the lanes,
from ``u_fill.beat_data[601]`` to ``u_fill.beat_last[1]``: +23.2 ps at SS and
+7.3 ps at FF, the same as the lane's own sign-off run, so the lanes lose
no hold margin in the top.

Each session also writes ``lane_ports.tsv``, the worst setup and hold slack
through each of the 3,824 lane pins, which ``make budget-table`` reads for
the plan's table of partition budgets. The parasitics are those of the
top's sign-off run in ``build/signoff/rila_pli`` of the same clone.
