Rila-PLI integration notes
==========================

Rila-PLI is one posting-list intersection engine in ASAP7 at 1.125 GHz, a
hardened block of 586.71 x 163.08 um that holds eight lanes and 24 SRAM
macros. It takes query commands from the ranking cluster, fetches
compressed posting lists from the memory-fetch fabric, and returns the
intersected or unioned document IDs. Its ports, formats and registers are
specified in :doc:`interface` and its implementation in :doc:`plan`. The
design's sign-off state is under `Status`_.

Outline and neighbours
----------------------

The engine is a strip with its long edges north and south, and its core
runs from y = 1.89 to 161.19 um. The ranking cluster sits to the north and
sends query commands and takes results. The memory-fetch fabric sits to the
south and answers block requests with fill beats. The register ring and the
test controller sit to the west. The east edge has no pins. Route no
signals across the engine, because its abstract obstructs M1 to M8, where
its signals and its landing straps run, and its M9 straps are its supply
pins.

The fabric must answer each request with exactly the beats it asks for, in
order, with ``fill_last`` on the last beat alone. It must answer the
requests of one lane for one slot in the order they were made, while
answers for different lanes or slots may interleave freely. A fill beat
carries no query identity, so the engine relies on that order. A lane can
still send a request for a query up to six ``clk`` cycles after the query's
``res_last`` beat has transferred. Answer it like any other, and the lane
discards the answer. Interleave
answers for different lanes to keep the fill port at one beat a cycle,
because a beat for a full lane holds up the beats behind it. The plan
derives the fabric latency at which a union keeps its rate (section "Union
merge network").

The ranking cluster lays out each list in the fabric as the interface page
describes (section "Posting lists"). It replaces a slot's lists only after
it has accepted that slot's ``res_last`` beat, and sends the slot's next
command only after that. It must accept result beats of different slots in
any interleaving. The interface page gives the outcome wherever two
requests meet (section "Order where requests meet").

Pins by edge
------------

The counts come from the final top's DEF, the layout of the record "Top
route". The north and south pins are gathered over the spine, from x =
265.8 to 323.6 um on the north edge and from 266.1 to 315.8 um on the south
edge. On the west edge the ring pins lie between y = 9.1 and 21.0 um, and
the scan pins between 2.0 and 161.0 um.

===== ============== ============================================ ====== ====
Edge  Interface      Ports                                        Layers Pins
===== ============== ============================================ ====== ====
North Query command  ``qcmd_*``                                   M5, M7 66
North Results        ``res_*``                                    M5, M7 269
South Clock, reset   ``clk``, ``rst_n``                           M7     2
South Fill           ``fill_*``                                   M5, M7 265
South Block request  ``breq_*``                                   M5, M7 50
West  Register ring  ``ring_clk``, ``ring_rst_n``, ``ring_in``,   M4, M6 34
                     ``ring_out``
West  Test           ``test_mode``, ``scan_en``, ``mbist_en``,    M4, M6 147
                     ``scan_in``, ``scan_out``
===== ============== ============================================ ====== ====

That makes 833 signal pins besides ``VDD`` and ``VSS``. Every port budget
counts from the mean clock arrival at the engine's port registers (the
interface page, section "Port budgets").

Supplies
--------

Feed ``VDD`` and ``VSS`` onto the engine's M9 straps. Each net has 54
straps, 1.6 um wide and 10.8 um apart, that run the height of the core,
with ``VSS`` centred from x = 2.7 to 575.1 um and ``VDD`` from 8.1 to
580.5 um. The supply is 0.7 V at TT.

The engine's static drop counts from those straps, so the drop of your own
grid adds to it. Its limit of 2% is shared by two levels. The top's grid
takes 1.5%. It carries the current from the M9 straps through M8
straps, 0.544 um wide and 5.4 um apart for each net, and down via stacks to
each lane's M5 straps. The stacks land every 5.4 um over a lane's macro
column and every 10.8 um elsewhere, 213 landings for each net and lane
(record "Top route"). The lanes take the other 0.5%, from those landings
to their cells.

The lane's abstract gives its supply pins as pads at those landings alone
and obstructs the rest of each M5 strap. The top's drop thus ends where the
lane's begins, and the lane's drop is analysed with its supplies fed at
the same points, so the two shares add up to the engine's drop.
``scripts/lane_sources.py check`` holds the lane's feeds to the top's
layout. The measured drops are under `Status`_.

Clocks
------

============ ========================= ============================ ==============================
Clock        Pin                       ``func``, ``mbist``          ``shift``, ``capture``
============ ========================= ============================ ==============================
``clk``      south edge, x = 294.03 um 888.8 ps                     10.0 ns
``ring_clk`` west edge, y = 13.07 um   4.0 ns, asynchronous         10.0 ns, in phase with ``clk``
============ ========================= ============================ ==============================

The engine is timed with 27 ps of setup and 8 ps of hold uncertainty, which
must cover the jitter and skew of the clocks that you supply. Its ``clk``
tree reaches the top's registers at a mean of 365.9 ps at SS (record "Top
route"), and sign-off reads 353.4 ps of latency with 32.6 ps of skew there
on the routed top (record "Top sign-off"). Each lane's clock pin is
balanced against the lane's insertion, 184.6 ps at its registers
(record "Lane sign-off pass"), so that the lanes' registers are clocked
with the top's. The ``ring_clk`` tree is delayed at its root by five
buffers to 373.6 ps at SS, within one stage of the core's, because the two
clocks are timed together in ``shift`` and ``capture`` (record "Top
route").

The engine's Liberty views carry its tree inside their arcs, so your timer
needs no clock latency for the engine. The port budgets assume that
your registers at each interface are clocked together with the engine's
port registers, so your tree should reach each clock pin about one
insertion delay ahead of them. In ``shift`` and ``capture`` deliver ``clk``
and ``ring_clk`` in phase at the pins.

Resets
------

Both resets are active low, asserted asynchronously, and may overlap in
any way. The interface page gives the exact edges (section "Resets").

1. Assert ``rst_n`` and ``ring_rst_n`` with the clocks running.
2. Set the mode pins while ``rst_n`` is low.
3. Hold ``rst_n`` low for at least 24 ``clk`` cycles and ``ring_rst_n``
   for at least 4 ``ring_clk`` cycles.
4. Have the fabric discard every request and answer from before the reset,
   send none of them through the fill port, and confirm this.
5. Release ``rst_n`` only after the fabric's confirmation. The first
   command, fill or result can transfer in the fourth ``clk`` cycle after
   it rises.

The engine cannot tell an old answer from a new one once a new request for
the same lane and slot is out, so the discard of step 4 is the fabric's
alone. Queries in progress at a reset are lost and return no ``res_last``,
and every slot is free afterwards. The ring node takes its first header at
the third ``ring_clk`` edge after ``ring_rst_n`` rises. That header and the
next one answer Retry for an address of 0x01 to 0x07 and start nothing,
whatever the state of the core. An access to a core register can still
answer Error for up to eight ``ring_clk`` cycles after ``rst_n`` rises.

Register ring
-------------

The engine is one node of the 16-bit daisy-chained ring on ``ring_clk``. A
frame is a header and a data word, and the header's hop count addresses
the engine by the number of engines that the frame passes before it. Each
engine forwards a frame one ``ring_clk`` cycle later. ``ID`` answers at
once. A read of any other register answers Retry to the first frame, which
starts the access, and Done with the data to the same frame sent again. A
write answers Done when the engine takes it. An Error
answer to an address of 0x01 to 0x07 means the core was in or near a reset
and the frame had no effect. Send a frame again whenever it comes back with
Retry, or with Error for such an address, or does not come back. A write
whose frame does not come back may already have been taken, so a resent
write can act twice. A second clear of ``FILL_DROPS`` also clears the beats
dropped between the two. From release 1.3 an address of 0x08 to 0xFF names
no register and answers Error at once, read or write, with the core in
reset or not. That Error is final:
do not send the frame again. The frame format and the register map are in
the interface page, section "Register ring".

Release 1.1 adds ``QUERIES_DONE`` at 0x07, a read-only count of the
``res_last`` beats that the host has accepted since ``rst_n`` was last
released, wrapping from 0xFFFF to 0. ``ring_rst_n`` alone does not clear
it. A driver that balances queries over engines can read it like any other
core register, and a beat accepted in the cycle in which the core takes the
read shows only at the next read. In 1.1 and 1.2, addresses 0x08 and
above read 0 with Done. 1.3 answers them with Error.

Test pins
---------

In the chip's functional mode hold ``test_mode``, ``scan_en`` and
``mbist_en`` low and the scan inputs still. The modes, the 72 scan chains,
the lockup latch and the memory BIST are described in :doc:`test`.

Power of the lane (1.4 and 1.5)
-------------------------------

Release 1.4 gates the lane's clocks: each SRAM clock pin is clocked only
for its own access, and 3,562 of the lane's 4,639 flops sit behind 42
clock gates. In the development tree a lane draws 15.39 mW at the
workload at TT (1.2: 35.29 mW) and 13.60 mW idle, out of reset and clocked
with no query (1.2: 34.89 mW), in the sign-off runs of ``pli_lane_r14`` and
``pli_lane_r14_idle``. 10 mW of either is the SRAMs' stated power. The
saving at the SRAM clock pins rests on their abstract Liberty, which
charges an access's energy on every edge, so it is an estimate. The
engine draws 135.75 mW at the workload (1.3: 294.95 mW), in the
development tree's run of ``rila_pli_r14``. Idle, sign-off's run
``rila_pli_r14_idle`` gives 127.86 mW, since it counts each lane at the
15.39 mW of the lane's workload run; with the lanes at their idle 13.60 mW
the engine would draw about 113.5 mW.
Release 1.5's mended lane draws 15.57 mW at the workload and 13.79 mW
idle in the development tree's runs of ``pli_lane_r15`` and
``pli_lane_r15_idle``, and the engine 137.39 mW at the workload and 129.38
mW idle in those of ``rila_pli_r15`` and ``rila_pli_r15_idle`` (each lane
counted at its workload figure; the README's release section). 5b1cf06's
lane drew 15.48 mW and its engine 136.69 mW.

Every gate's test enable is the lane pin ``scan_en``. In ``shift`` all
gates are open, so the chains shift through gated flops. In ``capture``
the gates follow their functional enables, so capture tests them, and
``test_mode`` opens no lane gate. In ``mbist`` the SRAM gates open on the
BIST collar's accesses. Your own timer must time the gated registers in
``shift``. Some timers pass no clock edge through a gate whose test enable
is held at 1 by case analysis; the project's own flat sessions leave
``scan_en`` free in shift and check that a clock reaches every register.
With ``scan_en`` held at 1 the project's timer still clocked every register
(``make r14-flat-held-gates``), so check yours.

Views
-----

``make handoff`` builds the views of release 1.5 into
``build/rila_pli_r15/handoff/`` from the routed and extracted layouts, with
the spare maps of both levels and the spares in use. ``make handoff-1.4``
builds those of release 1.4 into ``build/rila_pli_r14/handoff/``, ``make
handoff-1.3`` those of 1.3 into ``build/rila_pli_r13/handoff/``, ``make
handoff-1.2`` those of 1.2, ``make handoff-1.0`` those of release 1.0 into
``build/handoff/``, and ``make eco-handoff`` those of release 1.1 into
``build/rila_pli_eco1/handoff/``. The top's files have the same pins and
outline in every set; the lane files of 1.1 are 1.0's, 1.2's have the
spares and the ``scan_en`` arcs, 1.3's lane files are 1.2's, 1.4's lane
is the gated one with 1.0's pins, and 1.5's lane adds the 13 port-event
pins (``fabric_*``) on its top edge, which only the top drives. Every Liberty corner is written in a session of its
own from an SDC without the driving-cell lines.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rila_pli.gds``
     - The engine merged with the lanes' layout and the standard cells. The
       kit has no layout for its SRAM macros, so their cells are empty and
       their LEF gives their shape.
   * - ``rila_pli.lef``
     - Outline, signal pins on the north, south and west edges,
       obstructions on M1 to M8, supply pins on the M9 straps
   * - ``rila_pli_slow.lib``, ``rila_pli_typical.lib``,
       ``rila_pli_fast.lib``
     - Timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), with the clock's insertion in the arcs. The delay arcs carry
       no derate, so apply the engine's 5% early and late cell derates to
       its instance in your timer, or its clock-to-output reads about 35 ps
       early at SS (record "Engine hand-off views")
   * - ``rila_pli.v``, ``pli_lane.v``
     - Gate-level netlists with the scan chains stitched. All eight lane
       instances share ``pli_lane``.
   * - ``rila_pli_CORNER.spef``, ``pli_lane_CORNER.spef``
     - Parasitics for each corner. Read the lane's once for each instance by
       its path (``g_lane[0].g_built.u_lane`` to ``g_lane[7].g_built.u_lane``),
       as ``make flat-timing`` does.
   * - ``rila_pli.MODE.sdc``
     - Constraints for each mode: ``func``, ``mbist``, ``shift``,
       ``capture``
   * - ``rila_pli_spares.csv``, ``pli_lane_spares.csv`` (1.2)
     - The spare map of each level, one row an island: box, centre,
       contents and tie cells, with an RST table of the same content
   * - ``pli_lane.lef``, ``pli_lane_CORNER.lib``
     - The lane's abstract (58.914 x 159.30 um, signal pins on M5 on its
       north and south edges, supply pins as pads at the landings) and
       timing, with the lane's tree as the clock pin's tree path, for
       reading the engine with its lanes as blocks

The slow and fast parasitics come from the kit's one set of RC rules,
which serves both corners (record "Top sign-off"). The SRAM views have
typical timing only, and sign-off derates them by 10%.

What changed in release 1.1
---------------------------

The ports, pins, pin order, outline, supplies and lanes are those of 1.0,
and sign-off's ``frozen`` check holds the changed top to them. Take the
1.1 views in place of 1.0's: the top's netlist, GDS, Liberty, SPEF and
SDC change, since 589 cells (the change, its split and repair buffers) were
added and 463 cells of 1.0 removed (record "QUERIES_DONE ECO"). The port timing of the 1.1 Liberty
matches the changed top's own timing within 3 ps at every corner (record
"Own checks of the changed top"). Flat timing across both levels is
+5.0 ps setup at SS and +7.3 ps hold at FF, against +12.5 and +7.3 ps for
1.0, and the worst setup path is now the core reset's path to
``res_valid``.

What changed in release 1.2
---------------------------

Release 1.2 adds islands of spare cells to the lane and to the top, and a
port buffer on ``scan_en`` at both levels, as a placement ECO on 1.0's
lane and 1.1's top (record "Spare cells"). The ports, pins, pin order,
outlines, supplies, placement and clock trees are those of 1.1, and
sign-off's ``frozen`` check holds each level to its start. The lane's LEF
abstract is 1.0's byte for byte, so the engine's eight lane placements and
their landings are unchanged. Take every 1.2 view in place of 1.1's: the
netlists, GDS and parasitics of both levels change, and the Liberty views
gain setup and hold arcs on ``scan_en``, which 1.2 times in ``capture``
(:doc:`test`, section "Release 1.2").

What changed in release 1.3
---------------------------

Release 1.3 answers an access to an address of 0x08 to 0xFF with Error, at
once and finally (section "Register ring"). A driver that resent every
Error must now resend it only for the core registers 0x01 to 0x07, or it
loops on a mistyped address. The change and a repair of the flat reset path
to ``res_valid`` were made in metal alone on 1.2's top, with four spares of
the top (record "Metal-only ECO of release 1.3"). Ports, pins, pin order,
outline, supplies, placement, base layers, clock tree and the masks above
M7 are 1.2's, and sign-off's ``frozen`` check holds the top to them. Take
the top's 1.3 netlist, GDS, parasitics and Liberty in place of 1.2's; the
lane's views are 1.2's. Flat timing across both levels is +12.7 ps setup at
SS and +7.3 ps hold at FF.

Spare cells
-----------

Each island holds two ``INVx1`` and one ``INVx4``, one ``BUFx2`` and one
``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AND2x2``,
``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` with a third ``INVx1`` (the
kit has no 2:1 mux), ``XOR2x2``, and two ``SDFHx1`` scan flops, all in the
``_L`` threshold. Two ``TIELOx1`` cells tie every input, the flops' clock,
scan input and scan enable included, and the outputs are open. The lane
holds 25 islands, so 200 in the eight lanes, and the top 48 in its spine,
channels and west-end region. Every logic cell lies within 40 um of a
whole island (23 um in the lane and 32 um at the top at worst).

Release 1.3 wires four spares of the top's islands i06 and i09 into the
ring node, so those two islands are no longer whole, and 180 of the top's
logic cells then lie beyond 40 um of a whole island, 56.5 um at worst
(``make r13-spread-top``). Every lane island is whole.

The spare map lists every island with its box, centre and contents:
``make handoff`` writes it as ``pli_lane_spares.csv`` and
``rila_pli_spares.csv`` (with RST tables of the same content) beside the
other views. The lane's map is in the lane's own coordinates, and each of
the eight lanes holds the same islands under its instance path
(``g_lane[N].g_built.u_lane/spare_iNN_...``), mirrored with the east lanes.

Release 1.3 is the first fix in metal alone. It was made on 1.2's final top
as follows, and ``make r13-layout`` repeats it (record "Metal-only ECO of
release 1.3"):

1. Find the registers whose logic changes. Sign-off's ``equiv`` check of
   the released layout against a synthesis of the new RTL names them
   (``make r13-difference``: ``u_ring_node.out_q[9]`` and ``reply_q``).
2. Write the patch as gates of the spare mix, in the islands nearest to
   those registers and to the nets that feed them, in the map of that
   level. A change inside a lane is the same in all eight lanes, because
   they share one layout. 1.3 took an AND2 of i09, and an AND2, an AOI21
   and an INVx1 of i06.
3. Disconnect the spare's inputs from its tie net and connect them, and
   its output, to the design's nets, and move each sink to its new driver
   (``eco/unmapped_error/patch.tcl``). A flop's ``CLK`` goes to the nearest
   leaf of its clock tree and its ``SE`` and ``SI`` stay tied, unless the
   change also stitches it into a chain, which changes the test patterns.
4. Hold every net whose pins do not change. The router moves neighbours
   and clock trunks even when told not to, so a session from the DEF turns
   each such net into a special net with its own shapes, routes the
   changed nets alone, and its wiring of those nets is spliced into the
   patched DEF (``eco/unmapped_error/metal.tcl`` and ``splice.py``).
5. Route first on every signal layer as a trial, then fix the layers and
   hold the rest in the final route and in the ``[frozen]`` table, with
   ``base_layers`` kept, so that only metal and via masks change.
6. Run the release's sign-off configuration, with the spares in use listed
   for the own checks (``make r13-used-spares``).

At the top, the 13 changed nets of 1.3 routed in 7 s at 8 threads, and the
whole stage with its database, GDS and picture took 45 s. It changed 13 of
the 18 metal and via masks, M1 to M7 and V1 to V6, and held V7, M8, V8, M9
and V9. M1 and V1 change with any new connection to a cell pin, because the
VIA12 that lands on the pin has an M1 enclosure a little larger than the
pin. Nets that cross a lane need M6 and M7, because the lane's view blocks
M1 to M5, and a net whose pins change is laid anew whole, so keep new
connections to nets that stay in one channel where you can.

A tie cell that loses all its loads stays in place and drives nothing. The
spare islands leak 5.70 uW at TT in all (record "Spare cells").

Status
------

Both levels give SIGNOFF PASS in one ``make signoff`` run from a clean
checkout, and the README gives the release verdicts. The figures below
are from that run (record "Clean-checkout sign-off").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run record
   * - Setup slack, top with the lanes by their views
     - +15.1 ps at SS
     - "Clean-checkout sign-off"
   * - Hold slack, every mode
     - +8.5 ps at FF
     - "Clean-checkout sign-off"
   * - Setup and hold slack inside a lane
     - +44.1 ps at SS, +7.3 ps at FF
     - "Clean-checkout sign-off"
   * - Flat timing across both levels, every mode
     - +12.5 ps setup at SS, +7.3 ps hold at FF
     - "Flat timing"
   * - Power at TT, workload
     - 294.9 mW, 282.3 mW of it in the lanes, about 421 mA at 0.7 V
       (the power divided by the supply)
     - "Clean-checkout sign-off"
   * - Static drop in a lane, fed at its landings
     - 0.44%
     - "Clean-checkout sign-off"
   * - Static drop of the top, from the M9 straps to the lanes' pads
     - 0.727% on ``VDD``, 0.506% on ``VSS``, 1.16% and 0.95% with the
       lane's
     - "Top static drop at the landings"

Every figure that rests on the SRAM views is an estimate.
