Synthesis counts at full size
=============================

This run sets the lane count and checks the cell and flop budgets. It is
``make synth-lane synth-top`` at commit 89c2c2c (the RTL after the lane's
throughput fix and the top's flop cuts), run by ``make ci`` in a fresh
clone, with the ``func`` constraints at 888.8 ps and the slow corner in LVT
and SLVT. The top is synthesized with ``pli_lane`` as a black box, so its
count holds the eight lane instances and none of their cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Lane cells, its three macros included
     - 22,000
     - 21,316
   * - Lane flops
     - 5,200 (eight chains of 650)
     - 4,639 (eight chains of 580 at most)
   * - Top standard cells, lanes aside
     - 14,000
     - 27,497
   * - Top flops
     - 5,600 at most (eight chains of 700)
     - 5,421
   * - Whole engine, ``LANES`` = 8
     - about 190,000
     - 198,025
   * - Whole engine, ``LANES`` = 7
     -
     - about 176,700

The lines of ``build/pli_lane/synth_results.txt`` and
``build/rila_pli/synth_results.txt``::

    cells 21316
    registers 4639
    cells 27505
    registers 5421

The lane count was set at the first synthesis of both levels (records
"Lane first synthesis" and "Top first synthesis"): 19,867 cells a lane and
31,786 standard cells at the top gave 190,722 cells with ``LANES`` = 8,
0.4% over the estimate, against about 170,900 with seven, so ``LANES`` is 8.
Since then the lane has grown by its throughput fix and, after this run, by
the wrappers that keep their hierarchy (22,399 cells, record "Lane memory
paths"), and the top has shrunk by its flop cuts. Eight lanes now come to
about 206,700 cells, 8.8% over the estimate. The top is
twice its planned size because the union merge network alone holds about
17,000 cells: its eight-input bitonic stages and the compare in every bank
head are wider than the plan's estimate allowed for. Its 27,505 cells stay
under the top's ceiling of 28,000.

The top's flops were 6,928 at its first synthesis. The fill path then lost
its skid and trunk register (one beat register with a ready computed ahead),
the request arbiter its copy of each lane's request, and the merge network
its full-depth banks (heads per bank with shared tail queues), which brought
the top to 5,421, 179 under the 5,600 that eight chains of 700 hold.

Synthesis slack (-25.5 ps in the lane, -29.8 ps at the top) is by ideal
clocks and fan-out wires before any repair; placement gives the figures
that count (see the placement records).
