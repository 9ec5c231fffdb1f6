Rila-PLI scan and memory BIST
=============================

Rila-PLI is tested through 72 scan chains and a memory BIST that you run
over the register ring. The chains hold every flop of the engine except the
four flops of its two reset synchronizers, 42,529 scan flops in all. The
BIST tests the 24 SRAM macros of the eight lanes at the functional clock.
Every test pin is on the west edge. The ports are specified in
:doc:`interface` and the implementation in :doc:`plan`.

Test pins and modes
-------------------

``test_mode`` opens the top's clock gate and passes both reset pins straight
through their synchronizers. The lane's clock gates of release 1.4 take
``scan_en`` as their test enable instead: they are open in ``shift``, so the
chains shift through every gated flop, and follow their functional enables
in ``capture``, so that capture tests the enable logic (record "Lane power
recovery of release 1.4"). ``scan_en`` selects shift, and ``mbist_en``
turns the macro inputs over to the BIST controller. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``.

=========== ============= =========== ============ ========== ======================
Mode        ``test_mode`` ``scan_en`` ``mbist_en`` ``clk``    ``ring_clk``
=========== ============= =========== ============ ========== ======================
``func``    0             0           0            888.8 ps   4.0 ns, asynchronous
``mbist``   0             0           1            888.8 ps   4.0 ns, asynchronous
``shift``   1             1           0            10.0 ns    10.0 ns, in phase
``capture`` 1             0           0            10.0 ns    10.0 ns, in phase
=========== ============= =========== ============ ========== ======================

Change ``test_mode`` and ``mbist_en`` only while ``rst_n`` is low. Within
``test_mode`` you switch ``scan_en`` between shift and capture. Hold
``rst_n`` and ``ring_rst_n`` high and still while you shift and capture,
because in ``test_mode`` both pins reach the logic directly. In ``shift``
and ``capture`` every port has 3.0 ns of the 10.0 ns period outside the
engine (the interface page, section "Port budgets").

The timing holds ``scan_en`` constant in each mode, so its change between
shift and capture is not timed. At placement the latest of the top's 5,417
SE pins switched 737 ps after the port (record "Top scan chains"), and the
lanes' ``scan_en`` nets were not measured. Change ``scan_en`` at least one
period before the next clock edge, so that every SE pin has settled.

Chains
------

The top holds chains 0 to 7, and lane k holds chains 8k+8 to 8k+15, which
are its own chains 0 to 7 in order. Lengths and polarities are those that
the scan shift check traced in the final netlists and then measured in the
simulator (``make scan-shift-lane scan-shift-top``, record "Own checks on
the final layouts"). Inverted means that ``scan_out`` gives the complement
of the bit that entered ``scan_in``.

========================= ======================================= ==========
Chains                    Flops                                   Polarity
========================= ======================================= ==========
0                         677: 70 on ``ring_clk``, lockup latch,  inverted
                          607 on ``clk``
1 to 6                    677 each, on ``clk``                    inverted
7                         678, on ``clk``                         true
8k+8 (lane chain 0)       579                                     inverted
8k+9 to 8k+15 (1 to 7)    580 each                                true
========================= ======================================= ==========

The top holds 5,417 scan flops and each lane 4,639. The lanes stand in one row, 0 to 3 west of the spine
and 4 to 7 east of it, mirrored.

====== ============================ ==================== ====================
Lane   Instance                     West edge (um)       Chains
====== ============================ ==================== ====================
0      ``g_lane[0].g_built.u_lane`` 5.04                 8 to 15
1      ``g_lane[1].g_built.u_lane`` 71.95                16 to 23
2      ``g_lane[2].g_built.u_lane`` 138.86               24 to 31
3      ``g_lane[3].g_built.u_lane`` 205.78               32 to 39
4      ``g_lane[4].g_built.u_lane`` 324.73               40 to 47
5      ``g_lane[5].g_built.u_lane`` 391.64               48 to 55
6      ``g_lane[6].g_built.u_lane`` 458.55               56 to 63
7      ``g_lane[7].g_built.u_lane`` 525.46               64 to 71
====== ============================ ==================== ====================

Top chain 0 opens with the 70 flops of the ring node, which run on
``ring_clk``, and passes their last bit to the ``clk`` flops through the
lockup latch ``scan_lockup_0`` (``DLLx1_ASAP7_75t_L`` on ``ring_clk``). The
latch is open while ``ring_clk`` is low, so it holds the bit through the
rising edge at which both clocks shift, and it adds no shift cycle. Drive
``clk`` and ``ring_clk`` in phase at the engine's pins. The engine delays
its ring clock tree to within one buffer stage of the core's (373.6 ps
against 365.9 ps at SS, record "Top route"), and the top's whole sign-off
run meets hold in every mode, ``shift`` and ``capture`` included (record
"Top sign-off").

An engine built with ``LANES`` below 8 leaves out lanes ``LANES`` to 7. The
``scan_out`` bits of an absent lane k, 8k+8 to 8k+15, are tied to 0, and
its ``scan_in`` bits are not read, so expect 0 on those outputs. The
``LANES`` register reads the number of lanes built. The engine as built has
all eight lanes and no tied chain.

Shift
-----

Shift at 100 MHz, with both clocks at 10.0 ns. All 72 chains shift at once,
and the longest, top chain 7 with 678 flops, sets the time to load one
pattern at 678 cycles of 10.0 ns, or 6.78 us. When you unload each pattern
while you load the next, a pattern costs 678 shift cycles and one capture
cycle, 6.79 us, plus the cycles that you leave for ``scan_en`` to change.

Memory BIST
-----------

The BIST runs March C- and a checkerboard over the 24 macros in parallel,
one operation a cycle, 3,072 operations in all (the plan, section "Memory
BIST"). To run it:

1. Hold ``rst_n`` low, set ``mbist_en``, keep ``test_mode`` and ``scan_en``
   low, and release ``rst_n``.
2. Write 1 to ``CONTROL`` bit 0.
3. Read ``BIST_FAIL1`` until bit 15 is set.
4. Read ``BIST_FAIL0``.
5. To return to ``func``, hold ``rst_n`` low and clear ``mbist_en``. The
   reset also clears the fail bits.

A read of a core register takes two frames, the first answered Retry and
the second Done (the interface page, section "Register ring", which holds
the whole register map). Send no queries in ``mbist``. A start while the
test runs is ignored. A start after it has ended begins a new run, which
clears the done bit and the fail bits.

======= ============== ====================================================
Address Register       Use in the BIST
======= ============== ====================================================
0x01    ``CONTROL``    write bit 0 = 1 to start
0x02    ``STATUS``     bit 0 running, bit 1 done, bit 2 any fail
0x03    ``BIST_FAIL0`` fail bits 15:0
0x04    ``BIST_FAIL1`` bits 7:0 hold fail bits 23:16, bit 15 done
======= ============== ====================================================

Fail bit 3k+m belongs to lane k and macro m: 0 the skip table
(``u_skip_table``), 1 the low half of the block buffer (``u_buf_lo``), 2 its
high half (``u_buf_hi``). The bits are sticky. They are final from the
rise of ``BIST_FAIL1`` bit 15 until the next start or ``rst_n``.

From the start write to the answer of the ``BIST_FAIL0`` read, the run
takes 3,171 ``clk`` cycles with one engine on the ring, 2.82 us at
888.8 ps (bench figure ``bench_bist_cycles``, record "Top sign-off"). The
plan estimates about 3,490 cycles on a ring of sixteen engines, against a
limit of 6,000.

The bench plants one fault in one macro's simulation model and expects
exactly that macro's fail bit. The table gives what the bench read in the
runs of ``tb/runs.txt`` (``make sim-mbist sim-mbist_buffer sim-mbist_skip
sim-mbist_bridge``, each BENCH PASS). The fault runs also write a second
start about 1,000 cycles into the test, which the controller ignores.

================ ============================================ ==== =============== =============== ========
Run              Fault in the model                           Bit  ``BIST_FAIL1``  ``BIST_FAIL0``  STATUS
                                                                                                   bits 2:0
================ ============================================ ==== =============== =============== ========
``mbist``        none                                         none 0x8000          0x0000          010
``mbist_buffer`` lane 5 ``u_buf_hi``, bit 37 stuck at 0       17   0x8002          0x0000          110
``mbist_skip``   lane 2 ``u_skip_table``, bit 63 stuck at 1   6    0x8000          0x0040          110
``mbist_bridge`` lane 3 ``u_skip_table``, word 101, bit 37    9    0x8000          0x0200          110
                 bridged to bit 36
================ ============================================ ==== =============== =============== ========

The bridge keeps a 1 in bit 37 only where bit 36 is also 1, so solid data
never shows it and only a checkerboard of the right phase does.

Release 1.1
-----------

Release 1.1 adds the 16 flops of ``QUERIES_DONE`` to the top, under the
result pins. They are scan flops of ``clk`` and sit in top chain 7, ahead
of ``u_cand_tree.shadow_mask[2][2]``, so chain 7 holds 694 flops and keeps
its polarity (true). The top then holds 5,433 scan flops and the engine
42,545. Chains 0 to 6 and every lane chain are unchanged. All 72 chains
shift in the simulator on the changed netlists (record "Own checks of the
changed top").

The longest chain is now chain 7 with 694 flops, so loading one pattern
takes 694 cycles of 10.0 ns, 6.94 us, and a pattern with its capture cycle
6.95 us. The BIST, its registers and its cycle count (3,171) are those of
1.0. ``QUERIES_DONE`` (0x07) is cleared by ``rst_n``, so it reads 0 after
the reset that ends a BIST run.

Release 1.2
-----------

Release 1.2 adds spare cells to the top and the lanes and a port buffer
(``scan_en_port_buffer``) on ``scan_en`` at each level. Spare flops stand
on no chain and no clock net, so the chains and the BIST are those of 1.1.
This keeps the chain lengths and the patterns of 1.1, and a later change in
metal that takes a spare flop into the logic breaks no chain. A spare flop on
a chain would also need a clock, and would toggle with every shift. The
project's scan and floorplan checks exempt the spares by name
(``spare_*``), and only where every input comes from a spare tie cell, and
count them.

In 1.0 and 1.1 the timing holds ``scan_en`` at 0 in ``capture``. In 1.2
``scan_en`` is an input under the scan modes' port budget there, and its
path from the pin to every SE pin of the top and the lanes is timed at SS
and FF in the 10.0 ns test cycle. Each change of ``scan_en``, from shift to
capture and back, must fall within this window:

=============== ===========================================
Limit           Time after the rising edge of ``clk``
=============== ===========================================
Earliest change 0 ns
Latest change   3.0 ns
=============== ===========================================

As with every port budget, the times count from the edge as it reaches the
engine's registers, the mean clock arrival (the interface page, section
"Port budgets"), and not from the edge at the pin. At the pin you add the
engine's clock insertion, 365.9 ps at SS (the integration page, section
"Clocks") and less at FF. A change from 1.0 to 3.0 ns after the rising edge
at the pin therefore falls within the window at every corner. For 1.2 this
window replaces the rule of section "Test pins and modes" that
``scan_en`` settles for one period.

The engine needs the rest of the cycle, 7.0 ns less 27 ps of setup
uncertainty, to carry ``scan_en`` through the port buffers and the tree to
every SE pin before the next edge. A change before the window can reach the
nearest SE pins before their flops have taken the edge that the change
follows, so that the last shift or the capture takes the wrong input.
``make r12-flat-timing`` times both levels flat from their sign-off runs and
writes the margins to ``build/r12_checks/flat/scan_en.txt``:

============ ============ =============== ===============
Check        Corner       Top SE pins     Lane SE pins
============ ============ =============== ===============
Setup        SS           6.08 ns         5.36 ns
Hold         FF           109.2 ps        89.8 ps
============ ============ =============== ===============

These are the figures of that target on the passing sign-off runs of both
levels of 1.2. The hand-off Liberty views of 1.2, the engine's and the
lane's, carry setup and hold arcs on ``scan_en``, so your own timer can
check the window.

Release 1.3
-----------

Release 1.3 wires four spare gates of the top into the ring node, in metal
alone, and uses no spare flop, so the chains, their lengths, the patterns
and the BIST are those of 1.2. A spare that the change wires in is a
working cell: ``make r13-used-spares`` lists the spares in use from the
final netlist and DEF, and the scan shift and floorplan checks take that
list and check its cells as logic. A wired spare that is not on the list,
or a listed spare that is still tied, fails them (``make
r13-spares-checks-bad``). The window for ``scan_en`` is 1.2's.

What the tests cover
--------------------

The scan shift check shifts a fixed pseudo-random stream through all 72
chains of the final netlists, with both resets high, and compares each chain's length and
polarity with the traced netlist. It drives both clocks from one wire, so
it does not show what the lockup latch is for, and it does not simulate
capture. The project has no ATPG tool and no scan patterns, so no stuck-at
or transition fault coverage is known. Capture is timed at 10.0 ns only,
so an at-speed capture is not constrained. Sign-off's equivalence
checks hold ``scan_en`` at 0 and leave the scan outputs out (record "Top
sign-off").

The SRAM macros are the kit's placeholder memories. Their simulation models
are behavioural and their GDS cells are empty, so there is no bitcell to
fault, and bitcell faults are planted in the models by the bench's
arguments. Only the three faults above were planted: two stuck bits and one
bridge between neighbouring bits of one word. The BIST reports the failing
macro but not the address or bit, and the macros have no repair.
