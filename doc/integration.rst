Rila-PLI integration notes
==========================

Rila-PLI is one posting-list intersection engine, a hardened block of
about 591 x 157 um with 24 SRAM macros inside. It takes query commands from
the ranking cluster and returns results on its north edge, fetches lists
from the memory-fetch fabric on its south edge, and joins the register ring
and the test controller on its west edge. The east edge has no pins. The
ports, formats and registers are specified in :doc:`interface`, and the
implementation in :doc:`plan`. The outline may still grow (see
`Floorplan and supplies`_), and the design is not yet signed off (see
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
* answer a request that arrives for a few cycles after its query's
  ``res_last`` like any other, from whatever lists the slot then holds,
* at every reset of ``rst_n``, discard internally every request and answer
  from before the reset, send none of them through the fill port, and
  confirm this before ``rst_n`` is released.

The engine drops and counts a beat for which no request is outstanding, and
it drops the answer to a late request of an ended query. It cannot tell an
old answer from a new one once a new request for the same lane and slot is
out, so the rule on resets is the fabric's alone.

A lane takes a block beat every two cycles and a skip beat every four. A
beat for a full lane waits at the port with ``fill_ready`` low and holds up
the beats behind it. Interleave answers for different lanes to keep the
port at one beat a cycle. A union at block widths of 16 or less keeps its
rate of eight IDs a cycle with a fabric latency of up to about 100
cycles. ``breq_ready`` and ``fill_valid`` may
stay low for any length of time.

Ranking cluster
---------------

The host must:

* lay out each list in the fabric as :doc:`interface` describes, and pad its
  skip entries with end entries (``count`` = 0) to a multiple of 64, so that
  an empty list is one window of end entries,
* replace a slot's lists only after it has accepted that slot's ``res_last``
  beat, and send the slot's next command only after that,
* accept result beats of different slots in any interleaving.

The command port holds two commands. A command for a busy slot, or a union
while another union's slot is busy, waits in the port and holds up the
command behind it, and ``qcmd_ready`` falls once both places are taken. A
slot is free again a few cycles after its ``res_last`` has been accepted,
once every lane has finished with it, so a command sent right after
``res_last`` may wait briefly. A union counts as running until its slot is
free. Send a command for a slot only when you expect the slot to be free,
so that the other slots are not held up. After a reset every slot is free,
and queries that were running return no ``res_last``.

A union runs at eight IDs a cycle only when it runs alone on lists of equal
density that interleave evenly, with block widths of 16 or less. Other
lists give a lower rate. Intersection matches and union beats share the
result port, which may be held not ready at any time without loss.

.. list-table:: Rates from the workload run (``make parity-workload``, committed RTL)
   :header-rows: 1

   * - Figure
     - Value
   * - Union of eight even, interleaved lists (``union_ids_per_kcycle``)
     - 8,000 IDs per 1,000 cycles
   * - Union of eight random lists (``union_random_ids_per_kcycle``)
     - 1,193 IDs per 1,000 cycles
   * - Intersection rounds (``rounds_per_kcycle``)
     - 500 per 1,000 cycles

Register ring
-------------

The engine is one node of the 16-bit daisy-chained ring. Address it by its
hop count, the number of engines that a frame passes before it. Each engine
forwards a frame one ``ring_clk`` cycle later, so a frame returns to the
host after two cycles for its words and one cycle for each engine.

Only ``ID`` answers at once. A read of any other register takes two frames.
The first is answered Retry and starts the access, and the same frame sent
again is answered Done with the data. Send a frame again whenever it comes
back with Retry. A frame answered Error found the core in or near a reset
and has had no effect, so send it again. Error can still come back for a
few ``ring_clk`` cycles after ``rst_n`` rises. While ``ring_rst_n`` is low
``ring_out`` is idle and frames are lost, and a header sent in the first
two ``ring_clk`` edges after it rises is lost too. Send again any frame that
does not come back. :doc:`interface` gives the exact edges of both
windows.

Modes and test pins
-------------------

The modes and their pin settings are in :doc:`interface`. The mode pins are
static, and you may change them only while ``rst_n`` is low.

To run the memory BIST, hold ``rst_n`` low, set ``mbist_en``, release
``rst_n``, write 1 to ``CONTROL`` bit 0, read ``BIST_FAIL1`` until bit 15 is
set, and read ``BIST_FAIL0``. Send no queries in ``mbist``. With one engine
on the ring the mbist run measures the sequence at 3,171 ``clk`` cycles. On
a ring of sixteen engines it is estimated at about 3,500, against a limit of
6,000.

In ``shift`` and ``capture`` the tester must drive ``clk`` and ``ring_clk``
at 10.0 ns and in phase, because one top chain passes from ``ring_clk``
flops to ``clk`` flops. Every port then has 3.0 ns outside. Each of the 72
chains holds at most 700 flops. With ``LANES`` below 8 the scan outputs of
the absent lanes are 0 and their scan inputs are unused. In ``test_mode``
every clock gate is open and both reset pins pass straight through their
synchronizers. The top's chains hold 677 or 678 flops, and chain 0 passes
from ``ring_clk`` to ``clk`` through a lockup latch.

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

The engine is a strip of 586.71 x 163.08 um (3.6:1) with eight lanes of
58.914 x 159.30 um, and the plan gives the figures. Pins are on the north,
south and west edges. The engine routes signals on M1 to M7 and builds its
supply grid on M8 and M9. Feed its supplies onto its M9 straps, which are
1.6 um wide and 10.8 um apart for each net. The engine's static drop counts
from those straps, so the drop of your own grid adds to it.

Inside the engine the M8 straps, 0.544 um wide, land on each lane's M5
straps every 5.4 um over the lane's macro column and every 10.8 um
elsewhere. The lane's own drop is measured with its supplies fed at those
landings alone, and ``scripts/lane_sources.py check`` holds the lane's
sign-off configuration to the top's layout.

Views
-----

The Makefile builds the views from a clean checkout with the installed
tools (``make gds-lane views-lane gds-top``). The lane's views come from its
routed and extracted database, with its clock tree, and each corner's
Liberty is written in a session of its own from an SDC without the
driving-cell lines.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Built by
   * - LEF
     - Abstract of the lane: outline, pins, routing blockages on M1 to M5
     - ``make views-lane`` (``build/pli_lane/views/pli_lane.lef``). The
       engine's own LEF is not written yet.
   * - Liberty
     - One file for each corner (SS at 0.63 V and 100 C, FF, TT), with the
       lane's clock tree as the clock pin's tree path
     - ``make views-lane`` for the lane. The engine's are not written yet.
   * - Netlist
     - Gate-level Verilog of ``rila_pli`` and of ``pli_lane``, which all
       lane instances share
     - ``build/rila_pli/rila_pli.final.v`` and
       ``build/pli_lane/pli_lane.routed.v``
   * - SPEF
     - One for each corner for the top and for the lane. Read the lane's
       for each instance by its path, as ``make flat-timing`` does.
     - The sign-off runs write them under ``build/signoff/NAME/parasitics``
   * - SDC
     - One for each mode: ``func``, ``mbist``, ``shift``, ``capture``
     - ``constraints/``, one file for each level, read with the mode's name
   * - GDS
     - The top merged with the lane layout and the standard cells. The kit
       has no layout for its SRAM macros, so their cells are empty and
       their LEF gives their shape.
     - ``make gds-top`` (``build/rila_pli/rila_pli.gds``)

Status
------

The design is not yet signed off. The RTL is frozen, and both levels are
routed to GDS at the outlines of the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - Lane sign-off, whole run (run record "Lane sign-off pass")
     - SIGNOFF PASS, 27 checks. +44.1 ps setup at SS, +7.3 ps hold at FF,
       35.3 mW, 0.44% static drop fed at the top's landings, no DRC or
       router violation.
   * - Top layout (run record "Top route")
     - Routed with no violation, +8.5 ps setup at SS and +8.7 ps hold at
       FF after the ECO, the ring clock's tree delayed to the core's.
   * - Top sign-off, whole run (run record "Top sign-off")
     - SIGNOFF OPEN, 28 checks pass. +15.1 ps setup at SS, +8.5 ps hold at
       FF, 294.9 mW. Open on the static drop, where the command puts each
       lane's current at the centre of its strap pins (2.69%), a row marked
       ``tool:`` in ``signoff/pending``.
   * - Flat timing (run record "Flat timing")
     - Every register-to-register path passes in every mode at SS and FF,
       +7.3 ps hold at worst. Two output ports read -19.8 ps at SS, because
       their budgets then count from a lane register.
   * - Own checks on the final layouts
     - Floorplans, memory paths, Vt mix, all 72 chains and the four-state
       reset check pass. The top's drop with the lanes' current along their
       straps is 0.52%, 0.96% with the lane's (``make check-top-drop``).

``make ci`` runs the reference model, the sign-off checks on the sources
of both levels with coverage and mutants, the lane through its route with
its floorplan checks, equivalence and views, the own checks of the memory
paths, the Vt mix, the lane's scan shift and the four-state reset check, the
bad cases of the own checks, and the early checks at both levels. ``make
signoff`` rebuilds and judges both levels. The SRAM views have typical
timing only, and every figure that rests on them is an estimate.
