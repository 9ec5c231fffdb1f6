Rila-PLI integration notes
==========================

Rila-PLI is one posting-list intersection engine, a hardened block of
about 564 x 157 um with 24 SRAM macros inside. It takes query commands from
the ranking cluster and returns results on its north edge, fetches lists
from the memory-fetch fabric on its south edge, and joins the register ring
and the test controller on its west edge. The east edge has no pins. The
ports, formats and registers are specified in :doc:`interface`, and the
implementation in :doc:`plan`. The design is not yet signed off (see
`Status`_).

Memory-fetch fabric
-------------------

The engine relies on the fabric for the order of its answers, because a
fill beat carries no query identity. The fabric must:

* answer each request with the number of beats that the request asks for,
  in the order of the words or entries, with ``fill_last`` on the last beat
  and on no other,
* answer the requests of one lane for one slot in the order in which they
  were made (answers for different lanes or slots may interleave freely),
* serve a request from the list that the host has placed for its lane and
  slot, at the offset that the request gives,
* at every reset of ``rst_n``, discard internally every request and answer
  from before the reset, send none of them through the fill port, and
  confirm this before ``rst_n`` is released.

The engine drops and counts a beat for which no request is outstanding, but
it cannot tell an old answer from a new one once a new request for the same
lane and slot is out. The last rule is therefore the fabric's alone.

A lane takes a block beat every two cycles and a skip beat every four, and a
beat for a full lane holds up the beats behind it at the port. Interleave
answers for different lanes to keep the port at one beat a cycle. A union
at block widths of 16 or less keeps its rate of eight IDs a cycle with a
fabric latency of up to about 100 cycles. ``breq_ready`` and
``fill_valid`` may stay low for any length of time.

Ranking cluster
---------------

The host must:

* lay out each list in the fabric as :doc:`interface` describes, and pad its
  skip entries with end entries (``count`` = 0) to a multiple of 64, so that
  an empty list is one window of end entries,
* replace a slot's lists only after it has accepted that slot's ``res_last``
  beat, and send the slot's next command only after that,
* accept result beats of different slots in any interleaving.

A command for a busy slot, or a union while another union runs, waits at the
port with ``qcmd_ready`` low and holds up the commands behind it. Send a
command for a slot only when you expect the slot to be free, so that the
other slots are not held up. A slot is free again shortly after its
``res_last`` has been accepted, once every lane has finished with it. After
a reset every slot is free, and queries that were running return no
``res_last``.

A union runs at eight IDs a cycle only when it runs alone on lists of equal
density that interleave evenly, with block widths of 16 or less. Other
lists give a lower rate. Intersection matches and union beats share the
result port, which may be held not ready at any time without loss.

Register ring
-------------

The engine is one node of the 16-bit daisy-chained ring. Address it by its
hop count, the number of engines that a frame passes before it. Each engine
forwards a frame one ``ring_clk`` cycle later, so a frame returns to the
host after two cycles for its words and one cycle for each engine.

Only ``ID`` answers at once. A read of any other register takes two frames.
The first is answered Retry and starts the access, and the same frame sent
again is answered Done with the data. Send a frame again whenever it comes
back with Retry. A frame answered Error found the core in reset, and has had
no effect. While ``ring_rst_n`` is low ``ring_out`` is idle and frames are
lost, so send again any frame that does not come back.

Modes and test pins
-------------------

The modes and their pin settings are in :doc:`interface`. The mode pins are
static, and you may change them only while ``rst_n`` is low.

To run the memory BIST, hold ``rst_n`` low, set ``mbist_en``, release
``rst_n``, write 1 to ``CONTROL`` bit 0, read ``BIST_FAIL1`` until bit 15 is
set, and read ``BIST_FAIL0``. Send no queries in ``mbist``. On a ring of
sixteen engines the sequence takes about 3,500 ``clk`` cycles, against a
limit of 6,000.

In ``shift`` and ``capture`` the tester must drive ``clk`` and ``ring_clk``
at 10.0 ns and in phase, because one top chain passes from ``ring_clk``
flops to ``clk`` flops. Every port then has 3.0 ns outside. Each of the 72
chains holds at most 700 flops. With ``LANES`` below 8 the scan outputs of
the absent lanes are 0 and their scan inputs are unused. In ``test_mode``
every clock gate is open and both reset pins pass straight through their
synchronizers.

Clocks and resets
-----------------

``clk`` enters at the south edge beside the centre, and ``ring_clk`` at the
west edge. The two are asynchronous in ``func`` and ``mbist``. The engine is
timed with 27 ps of setup and 8 ps of hold uncertainty, which must cover the
jitter and skew of the clocks that you supply. Port budgets count from the
mean clock arrival at the engine's port registers, and the engine's Liberty
view gives its clock insertion delay for your tree to balance.

Both resets are asserted asynchronously and may overlap in any way. Hold
each low for at least its minimum length in :doc:`interface`, which also
gives the first cycle in which a port can transfer after a reset. No port
transfers while the logic behind it is in reset.

Floorplan and supplies
----------------------

The outline of about 564 x 157 um is a first estimate and will be replaced
by the outline that follows from the first synthesis. Pins are on the north,
south and west edges. The engine routes signals on M1 to M7 and builds its
supply grid on M8 and M9. Feed its supplies onto its M9 straps. The engine's
static drop, 2% in all, counts from those straps, so the drop of your own
grid adds to it.

Views
-----

The Makefile builds every view from a clean checkout with the installed
tools. The README names the targets.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF
     - Abstract of the engine: outline, pins, routing blockages
   * - Liberty
     - One file for each corner (SS at 0.63 V and 100 C, FF, TT), each
       written with that corner alone and without driving cells
   * - Netlist
     - Gate-level Verilog of ``rila_pli`` and of ``pli_lane``, which all
       lane instances share
   * - SPEF
     - One for each corner for the top and for the lane. Read the lane's
       for each instance by its path.
   * - SDC
     - One for each mode: ``func``, ``mbist``, ``shift``, ``capture``
   * - GDS
     - The top merged with the lane layout and the standard cells. The kit
       has no layout for its SRAM macros, so their cells are empty and
       their LEF gives their shape.

Status
------

The design is not yet signed off. No synthesis, placement or sign-off run
of this design has been made yet, so the outline, cell counts, timing and
IR drop above are plans, not results. The SRAM views have typical timing
only, and every figure that rests on them is an estimate. Each target that
is not yet met is listed with its figure in the project's pending list.
