Lane first synthesis
====================

This run sets the lane's outline. It is ``make synth-lane`` on the lane RTL
as it stood at its first complete version, with the ``func`` constraints at
888.8 ps, the slow corner in LVT and SLVT, and registers kept by name.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 19,867
   * - Flops (all DFFHQNx1 and x2, ready for their scan twins)
     - 4,367
   * - Area, Liberty (cells and the three macros)
     - 4,100.6 um2
   * - SLVT share of standard cells
     - 10.5% (2,086 of 19,864)
   * - Worst slack, ideal clocks and fan-out wires
     - -11.7 ps (TNS -71.4 ps)
   * - Slack by synthesis's own layout estimate
     - +24 ps

The lines of ``build/pli_lane/synth_results.txt``::

    cells 19867
    registers 4367
    area 4100.649
    worst slack -11.7226
    total negative slack -71.3828

The latest paths all start at ``u_walker.next_width[12]`` and end in
``u_walker.outstanding[*]``, ``u_walker.state[7]`` and
``u_walker.entry_dec[*]``. The worst runs through 12 full adders between
them (a width-times-count product added to the outstanding count). Placement
met this path (see the placement record), so it needs no RTL change yet, but
it is the first to watch when the walker grows.

Outline
-------

The lane core is 562 rows of 0.27 um (151.74 um), which keeps the die within
the lane's 153 um slot of the strip. Its width follows from 54% of cells and
macros over the core, with cell areas taken from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells of the netlist
     - 2,862.3
   * - Scan swap: 4,367 flops at 0.0729 um2 each (SDFHx1 over DFFHQNx1)
     - 318.4
   * - Skip table and two buffer halves
     - 1,264.0
   * - Cells and macros
     - 4,444.7
   * - Core at 54%
     - 8,230.9

The core width is then 8,230.9 / 151.74 = 54.24 um, rounded up to 1,005
sites of 0.054 um (54.27 um). With a 0.54 um margin on every side the die is
55.35 x 152.82 um. That is 1.35 um wider than the first estimate of 54 um,
so the strip grows by 10.8 um over its eight lanes.

Later synthesis
---------------

The lane RTL changed after this run. The synthesis under the placement
record has 19,876 cells, 4,367 flops and 4,103.7 um2 (7.7% SLVT), and its
worst path by ideal clocks runs from ``u_walker.word_dec[21]`` to
``u_decoder.job_offset[31]`` at -35.5 ps (+4 ps by the layout estimate).
The outline was kept, since the cell area moved by 0.1%.

Not checked here
----------------

The macro timing is typical-only, so figures that rest on it are estimates.
The lane has no clock gate of its own in this RTL, so none was kept.
