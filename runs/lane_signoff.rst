Lane sign-off
=============

The routed lane of the record "Lane clock tree and routing" was streamed to
GDS and taken through its first whole sign-off run. The lane was rebuilt
from its synthesis in ``build/pli_lane`` and gave the figures of that record
again (0 router violations, +25.1 ps setup at SS and +7.1 ps hold at FF
after extraction)::

    make place-lane cts-lane route-lane gds-lane LAYOUT_THREADS=4
    signoff run signoff/pli_lane.toml --out build/so_lane_full

The run took 8 min 19 s and ended ``SIGNOFF OPEN``, with every miss on the
pending list. The lines of its report are in ``runs/lane_signoff_report.txt``.

GDS
---

``make gds-lane`` runs ``flow/pli_lane/gds.py``. It reads the routed DEF,
which the route stage writes before extraction, with the platform's
``asap7.lyt`` read in place, so the lane is streamed with the platform's
layer map (metal on datatype 0, pins on 251, labels on 2). The LEFs are
given by absolute path, because the ``.lyt`` names them relative to the
DEF's folder and a DEF read from elsewhere loses its vias with only a
warning. The script stops if the DEF brings no via cells. The LVT and SLVT
cell GDS files are merged into the masters, and the cells stay instances.
Neither ``fakeram_256x64`` nor ``fakeregfile_128x64`` has a GDS in the kit,
so both stay empty cells under the pattern ``fake.*``, as the flow's
``GDS_ALLOW_EMPTY`` allows. Any other empty master stops the script::

    gds: fakeregfile_128x64 has no layout and stays an empty black box
    gds: fakeram_256x64 has no layout and stays an empty black box
    gds: wrote build/pli_lane/pli_lane.gds, 169 cells, 443041 instances in pli_lane

The stream takes about 3 s. Note that the route stage's V4 and M5 blockages
over the macro pins have no mapping in the layer map and are not drawn.

Configuration
-------------

``signoff/pli_lane.toml`` now names the synthesized netlist, the routed DEF
and the GDS. It feeds each supply only where the top's M8 straps land on
the lane's M5 straps, as the plan's section "Power grid and IR drop" asks.
The landings were read from the top's placed DEF (lane origin at y = 1.89 um,
M8 VSS centre lines at 4.59 um and VDD at 9.99 um, both every 10.8 um) and
the strap centre lines from the lane's routed DEF (eleven straps a net,
5.4 um apart). That gives 14 points on each strap, 154 a net:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap x (um)
     - Landing y (um)
   * - VDD
     - 2.232 + 5.4 k
     - 8.1 + 10.8 j
   * - VSS
     - 2.040 + 5.4 k
     - 2.7 + 10.8 j

Each point is a single via-sized box, where the top's 1.6 um strap would
land over a longer piece of the lane strap, so the drop is a little
pessimistic. If the lane's straps or the top's M8 pitch move, you must
update these points.

The first run failed ``structure`` on ``test_mode``, which the lane never
reads: it has no clock gate, and its reset is one register stage, so
nothing in it is held open in test mode. That pin is now listed under
``[[allow]]`` with this reason. No crossing entry was needed, because
``crossings`` passed on the SDC's synchronous inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
     - Figure or cause
   * - structure
     - FAIL
     - PASS
     - ``test_mode`` unread, now listed
   * - gatesim
     - FAIL
     - OPEN
     - 0 of 20 runs pass, see below
   * - ir
     - FAIL
     - OPEN
     - 1.14% on VDD and VSS against 0.5%
   * - record
     - ERROR
     - OPEN
     - no row in ``runs/signoff.csv``
   * - the other 25
     - PASS or N/A
     - PASS or N/A
     - as in the table below

Setup slack was +31.4 ps and hold +6.8 ps over all modes and corners,
power 35.3 mW at TT, synthesis 22,396 cells, and routed wire 157,800 um.
``drc`` ran the flow's deck on 36 of the die's 96 windows, and its 13,012
markers all lie in rules that stock blocks break too. ``lvs`` traced the
metal to each cell's pins and took both macros as black boxes by their LEF
pins. No device was extracted.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
       crossings, placement, macros, grid, routing, drc, lvs, power,
       corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
   * - OPEN
     - gatesim, ir, record
   * - N/A
     - frozen, antenna (the kit has no antenna rules), rebuilt, levels,
       goals, faults

Misses
------

**IR drop.** The worst points are the macros' own supply pins::

    fail drop/VDD: 1.1423 % (at most 0.5), 8 mV at u_buf_hi.u_macro (4.72, 118.464)
    fail drop/VSS: 1.1376 % (at most 0.5), 7.96 mV at u_buf_lo.u_macro (4.72, 81.36)

The skip table's pin is at 4.0 mV and the worst logic cell at 3.8 mV
(``clkbuf_macro_u_buf_lo``), and 52 of the 150,998 cell pins lie beyond
3.5 mV. The 3 mW and 4 mW that each macro draws reach its M4 pins through
the M5 straps over the column, which are fed only at the landings. The grid
over the macro column, or the share, must change. Neither is changed here.

**Gate simulation.** Every run fails, for three causes, none of which lies
in the lane's netlist:

* The three ``mbist_fault`` runs fail from every start on both netlists
  (``BIST fail bits 000000, expected 020000``). The macro models plant their
  fault where ``%m`` contains the RTL path (``g_lane[5].g_built.u_lane.u_buf_hi``).
  In sign-off's flattened netlist the macro is ``\u_u_buf_hi.u_macro``, so
  no fault is planted. The models must also match the netlist's name.
* ``resets,seed=3`` fails on ``pli_cand_tree.sv:219`` (``head_in_turn``) at
  2 ns from random and all-ones starts.
* The other six runs fail from the second random start only, with
  ``ring_out is c3ae while ring_rst_n is low`` at cycle 3.

The last two were run again on sign-off's own RTL bench build with
``+verilator+rand+reset+2``, and both fail there in the same way
(``g_check[6].head_in_turn`` with seed 1, and ``ring_out`` with seed 2). The
top's ring node, its candidate tree assertion or the bench's reset check
must allow for an unknown start state.

**Record.** ``runs/signoff.csv`` has no row for ``pli_lane``. The baseline
needs one run with ``--record`` once these figures are accepted.

Not run
-------

After the change to the configuration, CI's two runs were made again and
both end ``SIGNOFF PARTIAL`` with no failure. ``--only lock,design,bench,mutants``
passed its four checks, and ``--early build/pli_lane/pli_lane.placed.def``
passed lock, placement, constrained, exceptions and sdc. No pass was made
with another ``--seed`` for the DRC windows, and the lane's timing views and
equivalence were not made again from the routed lane.
