Metal-only ECO of release 1.3
=============================

Release 1.3 makes a register access to an address that names no register
answer Error, and repairs the flat design's thinnest setup path. Both are
one change of the metal layers on 1.2's final top: every cell, the spares
included, keeps its place and master. The lane is 1.2's, views, GDS and
sign-off. ``make r13-layout`` builds the change from 1.2's final DEF in
``build/rila_pli_r13/`` and leaves ``build/rila_pli_r12/`` as it was.

Difference in logic
-------------------

``make r13-difference`` runs sign-off's ``equiv`` check on 1.2's final
top against the synthesis of 1.3's RTL (``make r13-synth``), with 1.3's
configuration and 1.2's DEF. It must fail, on exactly the registers that
the patch rewires::

   FAIL  equiv        5 of 6 items passed
         fail registers: 2 of 5437 registers' next states differ from the synthesised netlist: u_ring_node.out_q[9], u_ring_node.reply_q

Both lie in the ring node. ``reply_q`` marks that the next ring word
carries read data. An unmapped read set it before, and must not now.
``out_q[9]`` is the high bit of the status that the node writes into an
owned header: Done is 1 and Error is 3, so the low bit is 1 either way and
only the high bit changes. The data register ``reply_data_q`` keeps its
next state, since an unmapped read loaded 0 there before and the Error
answer never sends it. With the expected list changed to ``reply_q``
alone, the target fails (``FAIL the differing registers are not
u_ring_node.reply_q``).

The nets that the patch reads were found in 1.2's netlist by their
function: ``eco1_net_19`` is the OR of ``ring_in[7:3]`` (an address of
0x08 or more, driven by an OR5) and ``eco1_net_269`` its inverse. The
owned-header term ``eco1_net_18`` and the ring node's live reset
``eco1_net_2`` feed the gate that loads ``reply_q`` today, and
``eco1_net_240`` and ``eco1_net_312`` are the old next states of
``out_q[9]`` and ``reply_q``.

Patch in gates
--------------

``eco/unmapped_error/patch.tcl`` holds the patch as data, and
``eco/unmapped_error/metal.tcl`` applies it to 1.2's final DEF.

.. list-table::
   :header-rows: 1

   * - Spare (island)
     - Cell
     - Pins and nets
     - Function
   * - ``spare_i09_and2_0`` (i09)
     - AND2x2
     - A ``eco1_net_312``, B ``eco1_net_269``, Y ``r13_reply_next``
     - ``reply_q``'s old next state with an address of 0x00 to 0x07
   * - ``spare_i06_and2_0`` (i06)
     - AND2x2
     - A ``eco1_net_2``, B ``eco1_net_18``, Y ``r13_owned``
     - an owned header outside reset
   * - ``spare_i06_aoi21_0`` (i06)
     - AOI21x1
     - A1 ``r13_owned``, A2 ``eco1_net_19``, B ``eco1_net_240``,
       Y ``r13_status_high_n``
     - inverse of the old status bit ORed with an owned unmapped header
   * - ``spare_i06_inv_x1_0`` (i06)
     - INVx1
     - A ``r13_status_high_n``, Y ``r13_status_high``
     - ``out_q[9]``'s new next state

``u_ring_node.reply_q/D`` leaves ``eco1_net_312`` for ``r13_reply_next``,
and ``u_ring_node.out_q[9]/D`` leaves ``eco1_net_240`` for
``r13_status_high``. The mix lacks no constant here, so no tie drives a
gate of the patch. i09 lies by ``reply_q`` in the channel east of lane 2,
and i06 by ``out_q[9]`` in the channel west of it. The two AND2 cells are
each island's only one, so i06 and i09 are no longer whole. The spare map of
1.3 (``make r13-spare-map``) lists the spares left: i06 keeps 15 of its 18
gates and flops, i09 17, and the other 46 islands are whole.

Changed nets and their wires
----------------------------

The patch changes the pins of 12 nets: four new ones, six design nets that
gain or lose a pin, and the two islands' gate tie nets, which lose the
inputs of the spares used. The reset wire of the next section is the
thirteenth, laid anew with its pins unchanged. Lengths are the router's,
before (1.2) and after (``build/rila_pli_r13/reports/metal_route.wires.txt``).

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
     - New pin, and its distance from the net's nearest other pin (um)
   * - ``eco1_net_2``
     - 19.6
     - 34.2
     - ``spare_i06_and2_0/A``, 14.7
   * - ``eco1_net_18``
     - 6.5
     - 17.2
     - ``spare_i06_and2_0/B``, 10.6
   * - ``eco1_net_19``
     - 64.9
     - 98.2
     - ``spare_i06_aoi21_0/A2``, 32.1
   * - ``eco1_net_240``
     - 14.6
     - 18.7
     - ``spare_i06_aoi21_0/B``, 19.1 (loses ``out_q[9]/D``)
   * - ``eco1_net_269``
     - 15.7
     - 37.2
     - ``spare_i09_and2_0/B``, 21.3
   * - ``eco1_net_312``
     - 84.0
     - 97.9
     - ``spare_i09_and2_0/A``, 97.8 from its driver across lane 2 (loses
       ``reply_q/D``, 13.6 um from the new pin)
   * - ``r13_owned``
     - new
     - 0.4
     - both pins in i06, 0.4
   * - ``r13_status_high_n``
     - new
     - 0.8
     - both pins in i06, 0.8
   * - ``r13_status_high``
     - new
     - 4.9
     - i06 to ``out_q[9]/D``, 4.8
   * - ``r13_reply_next``
     - new
     - 14.0
     - i09 to ``reply_q/D``, 13.6
   * - ``spare_i06_tied_0``, ``spare_i09_tied_0``
     - 7.2, 6.4
     - 6.5, 5.4
     - none (pins taken off)
   * - ``net16066``
     - 148.0
     - 83.0
     - none (laid anew)

``eco1_net_19`` and ``eco1_net_312`` cross lane 2 and are rerouted whole,
because their pins change. ``eco1_net_19`` is the only net with the
unmapped term, and it is driven in the west channel while 1.2's gate for
``reply_q`` stands there too, so a gate in either channel changes one net
that crosses. The longest new branch is the 32 um from the OR5 up to i06.

How the router was held
-----------------------

The closing guidance's method was followed: a session reads 1.2's final
DEF, applies the patch, takes the wiring of the 13 changed nets off and
writes that as ``rila_pli.patched.def``. It then turns every other routed
net into a special net whose special wires are its own shapes, 49,988 nets
as 1,281,073 shapes, so the router can neither use nor move them, and
routes the changed nets alone (``global_route`` and ``detailed_route``, 0
violations). ``eco/unmapped_error/splice.py`` then takes the 13 nets'
entries from that session's DEF into the patched DEF. It fails unless
everything outside the NETS section and every other net's entry equals
1.2's byte for byte (50,170 nets did), and the changed nets keep their
pins.

A trial route (``make r13-metal-trial``) on M2 to M7, the top's signal
layers, needed M6 and M7 for the three nets that cross a lane, since the
lane's view blocks M1 to M5, so the final route keeps to M2 to M7 as well.
``make r13-masks`` compares the top cell's own shapes of 1.2's and 1.3's
GDS, mask by mask, with the vias flattened:

.. list-table::
   :header-rows: 1

   * - Masks
     - State
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - changed (13 masks)
   * - V7, M8, V8, M9, V9
     - held (5 masks), with the top's supply straps
   * - Base layers
     - held: the same 351,798 placed cells at the same places

M1 changes because each VIA12 that lands on a cell pin has an M1 enclosure
a little larger than the pin (0.22 um2 added and 0.19 um2 removed in all).
So a change in metal alone that connects a new pin costs M1 and V1 here,
and the count of masks is 13 of the 18 metal and via masks. The
``[frozen]`` table holds the five upper masks under ``layers`` (sign-off
counts a VIA12 as M1, so M1 cannot be named). The stage takes 7 s at 8
threads, and the whole of ``make r13-layout`` (route, splice, database and
extraction, GDS and picture) 45 s.

Flat setup path
---------------

At 1.2 the flat design's thinnest setup path ran from the core reset
synchronizer to ``res_valid``: +5.2 ps at SS (record "Spare cells",
section "Flat setup and the port budgets' reference"). Its largest single
delay was the wire ``net16066`` from ``rebuffer16066`` at (322.3, 16.1) um
to ``rebuffer16146`` at (385.3, 16.6) um, 26.6 ps with a slew of 90 ps at
its end. The two buffers stand in the channels on either side of lane 4,
63 um apart, but the wire ran 148 um: on M6 and M7 it climbed in steps to
y = 58.8 um over the lane and came back down, where the via stacks to the
lane's straps close M6 tracks. Laid anew with every other net held, it runs
83 um in a tighter staircase of M6 and M7.

A spare buffer on the wire was the other fix to try. The wire crosses the
lane, where no cell can stand, so the nearest islands (i35 and i37 at the
source, i43 at the sink) lie at its ends, and a spare is a ``_L`` cell where
the path's buffers are ``_SL``. Laying the wire anew costs no cell, and its
pins stay the same.

Flat timing on 1.3's sign-off parasitics, from ``make r13-loads`` (flat
sessions in func on 1.2's and 1.3's top sign-off runs, each with lane
1.2's):

.. list-table::
   :header-rows: 1

   * - Load on the reset path
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew at SS (ps)
     - Net capacitance (fF)
   * - ``rebuffer16146/A`` (``net16066``)
     - 5.2 / 17.6
     - 166.2 / 154.4
     - 89.9 / 62.5
     - 24.2 / 19.9
   * - ``rebuffer26512/A`` (``net16146``)
     - 5.2 / 17.6
     - 177.4 / 165.6
     - 57.0 / 56.2
     - 13.1 / 13.1
   * - ``remap30051/B`` (``net16146``)
     - 75.2 / 87.5
     - 166.2 / 154.4
     - 53.8 / 53.0
     - 13.1 / 13.1
   * - ``remap30052/B`` (``net23718``)
     - 5.2 / 17.6
     - 177.4 / 165.6
     - 37.7 / 37.6
     - 8.3 / 8.3

The path to ``res_valid`` gains 12.4 ps and reaches +17.6 ps. Flat setup
at SS is then +12.7 ps in func and mbist, set by the next path, from
``fill_valid`` to ``u_fill_dist.beat_data[243]``, which the change does not
touch. Hold at FF stays +7.3 ps. The loads of the ring node's changed nets
sit on the 4 ns ring clock with setup slack above 600 ps. Their worst hold
at FF is 73.9 ps. Their worst slew at SS rose from 160 to 220 ps, on
``eco1_net_19``, against the limit of 320 ps, and its driver, an OR5x1,
now carries 20.3 fF of its 46.1 fF. The table of all 91 loads is
``runs/r13_loads_table.rst``.

Top timing before and after
---------------------------

The top's own sign-off (lanes by their views) is unchanged by the change:
+12.9 ps setup at SS and +8.5 ps hold at FF in func and mbist, in 1.2's run
and in ``rila_pli_r13``'s, with 168.4 pF of wire at SS against 168.39 pF.
In the top's own run the ``res_valid`` path is not among the worst; its
thin margin shows only in flat timing, with the lanes' registers and clock
tree in the session.

.. list-table::
   :header-rows: 1

   * - Timing
     - 1.2
     - 1.3
   * - Top sign-off, setup at SS and hold at FF
     - +12.9 ps, +8.5 ps
     - +12.9 ps, +8.5 ps
   * - Flat, setup at SS (func, mbist)
     - +5.2 ps, core reset to ``res_valid``
     - +12.7 ps, ``fill_valid`` to ``u_fill_dist.beat_data[243]``
   * - Flat, ``res_valid`` path at SS
     - +5.2 ps
     - +17.6 ps
   * - Flat, hold at FF (every mode)
     - +7.3 ps
     - +7.3 ps
   * - Flat, shift and capture setup at SS
     - +3.22 ns
     - +3.22 ns

Frozen table and goals
----------------------

``signoff/rila_pli_r13.toml`` holds the change to 1.2's final DEF:

.. code-block:: toml

   [frozen]
   start = "build/rila_pli_r12/rila_pli.final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]

with goals of 0 cells added, removed, moved and resized, and at most 13 nets
rerouted. The development tree's run gave ``frozen`` 11 of 11 items and the
figures 0, 0, 0, 0 and 13.

The table has no ``except``. The first draft listed the four spares there,
and the check failed: ``fail listed: 4 frozen.except names that match no
change``. No kept item sees a spare that stays in place with its master.
A trial with ``netlist`` kept as well, and the four spares excepted, failed
on exactly two cells, the two sinks that changed driver::

   fail netlist: 2 changes: u_ring_node.out_q[9]$_DFF_P_ (was ... D=eco1__35354_.Y ..., is ... D=spare_i06_inv_x1_0.Y ...),
                            u_ring_node.reply_q$_DFF_P_ (was ... D=eco1__50567_.Y ..., is ... D=spare_i09_and2_0.Y ...)
   note: netlist: frozen.except allows 4 changes

So every other connection of the top is 1.2's. ``M1`` was first among the
held layers and failed with 12 changes, one VIA12 of each changed net, as
the section on masks explains.

DRC over the change
-------------------

The changed nets' wires (``build/rila_pli_r13/reports/changed_marks.txt``,
written by the final stage) lie in 32 of the top's 1,003 windows. Sign-off
draws 201 windows a run, and the draw is weighted: 33 seeds (0 to 32) were
surveyed by starting a run and reading its clipped windows once they were
written, and seeds 0, 9, 13, 15, 18, 19 and 24 were then run whole, each a
run of its own (``signoff run signoff/rila_pli_r13.toml --only drc --seed N
-j 2 --out build/drc_top_r13_sN``; seed 0 is the development tree's whole
run). Every run passed, with no violation. ``scripts/drc_windows.py --marks``
counts 27 of the 32 windows drawn, and 475 of 1,003 windows of 1.3's top in
all (``runs/r13_drc_windows.txt``). The five windows that none of the 33
seeds draws hold 1 of ``eco1_net_19``'s 10 windows, 3 of ``eco1_net_312``'s
12 (over lane 2) and 1 of ``net16066``'s 7 (over lane 4), and were not
checked. The runs took 58 to 66 minutes each at two cores.

Sign-off of 1.3
---------------

In the development tree at commit 15d7333's content,
``signoff run signoff/rila_pli_r13.toml --record -j 8`` gave SIGNOFF PASS
with 30 checks in 93 minutes on a loaded machine, and wrote its 19 figures
to ``runs/signoff.csv``. The gate-level runs (``gatesim``, 24 items) drive
the used spares: every owned ring frame passes through the AND2 of i06 and
the AND2 of i09, and the ``review`` run's unmapped cases and the checks of
``queries_done`` are answered by the AOI21 and inverter of i06, since no
other gate makes the Error answer (record "Release 1.3 bench").

What was not checked
--------------------

- Five windows that the changed wires cross were not drawn by any seed.
- The gate-level runs do not report toggles of the spares, so that they
  reach the spares rests on the bench's answers, which only the spares can
  give.
- The four-state check simulates 1.3's RTL with lane netlists, not the
  changed top's netlist.
- The islands i06 and i09 are no longer whole, so 180 of the top's logic
  cells lie beyond 40 um of a whole island (56.5 um at worst), which 1.2's
  bound on the spread does not allow. ``make r13-spread-top`` gives this as
  a figure.
- ``make r13-loads`` needs 1.2's top sign-off run, which a clean checkout's
  ``make signoff`` does not repeat, so the before and after table rests on
  the development tree.
