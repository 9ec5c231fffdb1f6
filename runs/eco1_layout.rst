QUERIES_DONE ECO
================

Release 1.1 adds the core register ``QUERIES_DONE`` (0x07, the count of
accepted ``res_last`` beats) to the final top of release 1.0 as a
functional ECO. The lanes are not touched. ``make eco-gds`` builds the
change from 1.0's final database (``build/rila_pli/rila_pli.final.odb``,
after 1.0's timing ECO) in four steps: the patched RTL's synthesis, the
cones (``eco/queries_done/cones.py``), the ECO stage
(``eco/queries_done/eco.tcl``, database ``rila_pli.routed.odb`` of the
ECO's folder), and 1.0's own timing ECO stage (``flow/rila_pli/eco.tcl``,
unchanged) on the result, which writes ``rila_pli.final.odb``, its DEF,
netlist and SPEF, and the GDS. The whole chain takes about 1 minute at
8 layout threads, and gives the same DEF at 4 and at 8 threads.

The change
----------

The RTL patch adds the count register and its read to ``pli_ring_regs``,
``query_done`` (``res_valid & res_ready & res_last``) in ``rila_pli``, and
widens the ring node's core range from 0x06 to 0x07. The first patch left
the ring node as in 1.0, so a read of 0x07 was answered at once with 0.
The bench found it (record "Release 1.1 bench", section on the finding)
and the patch was corrected before any layout was kept.

The cones are taken from the patched RTL's synthesis, 27,803 cells against
1.0's 27,497 (sign-off's counts). Synthesis restructures logic all over the flat netlist, so
the changed registers are named rather than found: the 16 read registers
and the 45 registers of the ring node whose next state depends on the
core range (``addr_q``, ``write_q``, ``req_q``, ``take_write_q``,
``data_valid_q``, ``reply_q``, ``reply_data_q``, ``out_q``). The
equivalence check of sign-off then proves the final netlist against this
synthesis register by register, so a changed register left off the list
would fail there.

::

    new registers 16
    changed registers 61
    cone cells 298
    boundary nets 157     (121 at register outputs, 20 at ports, 16 at the new registers)
    new nets 314

Every input of a cone is a register output, a port or a new register, and
its name matches 1.0's database. In 1.0's final layout the cones of the
same 61 registers held 640 cells, against 240 at synthesis.

The ECO stage
-------------

1. Build. The 298 gates are made under the prefix ``eco1_``, the 16
   registers as ``SDFHx1`` scan flops under their synthesized names (with
   the brackets escaped as in 1.0's names; a first trial left them bare,
   and sign-off's parasitics check then missed 38 nets), and the 61
   changed registers move their data pins onto the new cones.
2. Sweep. 463 cells of the old cones drive nothing any more and are
   removed, with the nets left empty. They are listed in
   ``reports/eco1.removed.txt`` and, through
   ``eco/queries_done/frozen_except.py``, in the ``[frozen]`` table.
3. Seed and legalize. Each new cell goes to the mean of the pins on its
   nets, repeated 50 times, and then to the nearest row segment at its
   height. The count registers are held 12 um under the ``res_ready`` pin
   (next section). 38,994 fill cells within 3 um of a seed are taken out,
   every start cell is locked, and ``detailed_placement`` moves the new
   cells at most 3.4 um from their seeds.
4. Mode pins. Three cone inputs on ``test_mode`` are taken from the
   nearest net of its buffer tree instead of the pin. Without this, the
   first trial's sign-off found two pins at 0.547 ns of slew against
   0.32 ns on a 331 um branch.
5. Clock. Each count register hangs on the nearest of the 39 leaves of
   the ``clk`` tree that reach the pin through buffers alone, up to the
   largest fanout that the tree builder gave any leaf (64):
   ``clknet_leaf_32_clk`` (8 registers), ``_33`` (4), ``_35`` (3) and
   ``_37`` (1), 9.0 to 23.5 um from the leaf buffer
   (``reports/eco1.clock.txt``).
6. Scan. The count registers are chained in a serpentine ahead of the
   ``clk`` flop of a top chain nearest to them
   (``u_cand_tree.shadow_mask[2][2]``), which is in chain 7. Chain 7 now
   holds 694 flops, the others 677, every one ending at its ``scan_out``.
   The chain stays on ``clk``, so no lockup latch is added, and its
   polarity does not change (16 more inversions).
7. Split. Where the new loads of a net at the cones' inputs lie 20 um or
   more from its driver, a ``BUFx2`` by the driver takes them: 96 nets.
   In the trial without it, the reset synchronizer's output carried the
   count registers' reset 150 um north, and the path from it to
   ``res_valid`` fell from +21.7 to +3.7 ps.
8. Repair. Every start cell and every release net is held
   (``setDoNotTouch``), so ``repair_design`` and ``repair_timing`` touch
   only the new cells and nets, timed on placement estimates: 168 buffers
   in 83 nets for slew, 79 new cells resized, 2 hold buffers.
9. Route. The wires of the 808 nets that the change touched are taken off
   and ``global_route -end_incremental`` and ``detailed_route`` route them
   again on M2 to M7, with 0 violations, then the rows are filled again
   (prefix ``FILLER_ECO1_``).

1.0's timing ECO stage then repairs on extracted wires, in every mode:
9 cells (5 hold buffers, 4 slew buffers), 15 nets rerouted, 0 violations.

Placement
---------

The count's enable comes from ``res_ready``, whose budget leaves 445 ps
of the 888.8 ps period inside the engine, and from the result registers
by the north pin; its value is read by the read registers in the south of
the spine a whole cycle later. The count registers therefore sit under the
result pins, and the 16 count wires cross the spine:

::

    group count_registers   16 cells, x 280.4-284.2, y 147.0-151.3, centre 282.7 149.5 um
    group read_registers    16 cells, x 268.6-278.9, y 13.6-17.7, centre 273.9 15.9 um
    group new_gates        394 cells, x 0.2-451.9, y 9.3-152.1, centre 228.4 55.8 um
    port res_ready  282.5 163.0 um
    nets 666 on new cells, 19443.0 um of wire in all

A trial with the registers seeded by their nets alone put them beside the
read registers. After routing the path from ``res_ready`` through the
count's carry chain missed by 134.6 ps before repair, and 1.0's timing ECO
stage could not mend it without moving cells. The new gates run from the
ring node's channels to the spine, since the ring node's answer registers
are in the channels west of the spine. ``make eco-report`` writes the
groups and the 15 longest new nets (``reports/eco1.placement.txt``); the
longest is a ``scan_en`` tree net of 171 um, on which the count registers'
SE pins hang with the read registers'.

Timing of the touched paths
---------------------------

Worst slack of each group, from ``eco/queries_done/paths.tcl`` on 1.0's
final top and on the changed top, each with its own extraction, func mode
with 5% derates:

.. list-table::
   :header-rows: 1

   * - Paths
     - 1.0 setup SS / hold FF (ps)
     - 1.1 setup SS / hold FF (ps)
   * - Into the read registers
     - +153.6 / +70.0
     - +187.5 / +46.8
   * - Into the ring node's answer (``out_q``)
     - +901.9 / +33.2
     - +762.0 / +54.4
   * - Into the ring node's access (``addr_q``)
     - +345.7 / +44.8
     - +589.7 / +197.6
   * - Into the count registers
     - none
     - +45.0 / +21.8
   * - From the count registers
     - none
     - +181.4 / +20.5
   * - From the core reset synchronizer (to ``res_valid``)
     - +21.7 / +50.6
     - +10.9 / +54.5
   * - From ``res_ready``
     - +40.0 / +34.2
     - +38.0 / +21.8

The flow's report of the final stage gives +8.8 ps setup at SS and
+8.7 ps hold at FF over the whole top, against +12.0 and +8.7 for 1.0.

Sign-off
--------

``signoff run signoff/rila_pli_eco1.toml --record`` on this layout
(development tree at commit c08eb3a) passed every check but ``levels``, which found no passing run of the lane on the lane GDS of that build folder; the clean-checkout run (record "Clean-checkout sign-off of release 1.1") runs the lane first. Setup slack +12.9 ps at SS and hold +8.5 ps at FF, with the lanes by their views; static drop 0.727%; power 12.6 mW for the top alone at TT. The ``frozen`` check compared the changed top with
1.0's final DEF::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 463 changes
            note: clock_tree: frozen.except allows 16 changes
    figures: cells_added=589 cells_removed=463 cells_resized=0 cells_moved=0 nets_rerouted=1905

The goals bound these figures from the synthesized change. The cones of
the 61 changed registers grew 2.67 times from synthesis to 1.0's final
layout (240 to 640 cells), so the 314 cells of the change may become 838,
and at most those 640 cells can be swept. No start cell may move. The
change has 471 nets at synthesis (314 new, 157 at the cones' inputs),
1,257 at the same growth, and the router may rip up one neighbour for
each: 2,514.

What was not checked
--------------------

* The changed-register list is written by hand from the RTL change. Only
  the equivalence check shows that it is whole.
* The marks of rerouted nets in the DRC coverage are the boxes of their
  pins, not their wires.
* Hold at the count registers' SE pins is not timed, since ``scan_en`` is
  held constant in every mode, as in 1.0.
* The new cells were not given 1.0's Vt recovery. Their SLVT share is in
  the Vt-mix check of the changed top.
