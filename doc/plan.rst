Rila-PLI plan
=============

Rila-PLI intersects or unions up to eight sorted posting lists of 32-bit
document IDs. It is built in ASAP7 for a core clock of 1.125 GHz (888.8 ps)
as a hierarchy of two levels. The lane partition ``pli_lane`` is hardened
once and placed eight times, and each lane holds one list of every running
query in three SRAM macros. The top ``rila_pli`` holds the candidate tree,
the merge network, the sequencer, the fill and request paths, the register
ring node and the BIST controller. With eight lanes the engine has about
206,700 cells by synthesis, the 24 macros included (see `Flop budget`_).

This page specifies the implementation. What you see at the ports and
registers is specified in :doc:`interface`, and this page does not repeat
it. Sizes were first derived from the port widths, the planned cell counts
and the kit's views. Where a figure has since been measured, the run that
gave it is named beside it. Cell and flop counts come from synthesis, and
bench figures from the testbench on the committed RTL. Placed figures are
kept in the run records under ``runs/``, and only those that set a rule
or a size are repeated here. The SRAM views have typical timing only, so every figure that rests on them is
an estimate.

RTL freeze
----------

The RTL is frozen. The last change to ``rtl/`` is "Assert the candidate
loop's latency", and the first full pass through routing, GDS and both
sign-off runs called for no other. A later RTL change needs a reason from a
report, a review or a failing test, which its commit names. Coverage of
lines and branches (at least 90%) runs in CI from the freeze on.

The outlines at the freeze follow from 54% lane utilization and a strip of
3.6:1 (see `Floorplan`_), and can join the limits.

.. list-table:: Outlines at the RTL freeze
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Core (um)
   * - ``pli_lane``
     - 58.914 x 159.300
     - 9,385.0
     - 57.834 x 158.220 (9,150.5 um2), 54.0% utilization when placed
   * - ``rila_pli``
     - 586.710 x 163.080, ratio 3.598
     - 95,680.7
     - 584.712 x 159.300

Function
--------

Queries and slots
~~~~~~~~~~~~~~~~~

A query runs in one of four slots. The command port takes commands into a
two-entry buffer with a registered ready. The command at its head is
admitted when its slot is free and, for a union, when no other union's slot
is busy. A union counts as running until its slot is free again, not only
until its last beat. A command that cannot be admitted waits at the
head of the buffer, the command behind it waits too, and ``qcmd_ready``
falls once both entries are full. On admission the sequencer clears the
mask bits of lanes that are not built, records the operation and sends a
start for the slot to every lane. A lane takes part when its mask bit is
set.

The host sends a slot's next command only after it has accepted that
slot's ``res_last`` (:doc:`interface`). That command may still wait in the
buffer until every lane has finished with the slot.

List k of a query lives in lane k. The lane fetches the list's skip entries
and blocks itself, over the block-request port, into its slot's quarter of
the skip table and of the block buffer.

Intersection
~~~~~~~~~~~~

An intersection proceeds in candidate rounds. In each round the top sends
the slot's candidate to the lanes. Each lane of the query answers with its
head, the first ID of its list at or above the candidate, and the candidate
tree takes the largest head as the next candidate. The first candidate is 0.
When every lane of the query answers with the same ID, that ID is a match.
The top queues a result beat for it and sends the same ID again with the
match flag set, and each lane then moves its head past it.

A lane whose head lies beyond its decoded window answers "not ready" and
goes on decoding or skipping toward the candidate while the rounds continue.
The tree then takes the largest of the ready heads. This is still a safe
candidate, because no common ID can lie below any lane's head. A match needs
every lane of the query to be ready.

The intersection ends when any of its lanes reports that its list holds no
ID at or above the candidate. A match on 0xFFFFFFFF ends it too, because no
ID can follow. The sequencer then queues the slot's last beat behind its
matches.

When the match queue cannot take a match, the sequencer sends the same
candidate again with the match flag clear. The lanes answer with the same
heads, the tree finds the same match, and the round repeats until the queue
has room. No match is lost and no lane moves past an unqueued match.

Union
~~~~~

In a union every lane of the query streams its whole list to the top at up
to one ID a cycle, followed by an end item that sorts above every ID. The
merge network merges the streams into beats of eight ascending IDs and masks
the later copies of equal IDs. The union ends when the end item leaves the
root of the merge network. That beat carries ``res_last`` and may also carry
IDs. One union runs at a time, beside up to three intersections.

Empty masks and absent lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LANES`` may be 6, 7 or 8. A lane that is not built takes part in no query.
Its mask bit is cleared at admission, it reads as ended in the merge
network, a fill beat tagged for it is dropped and counted, and its eight
``scan_out`` bits are driven to 0. A union runs at ``LANES`` IDs a cycle, so
at six lanes the rate is six IDs a cycle.

A query whose mask is empty after the absent lanes are removed starts no
lane. The sequencer queues its single last beat at once, and the slot is
released by the rule below like any other.

Slot release
~~~~~~~~~~~~

The sequencer sends a stop for a slot to every lane as soon as the query
ends. A lane that registers a stop issues no more requests for the slot,
discards the slot's state, and accepts and discards the beats still
outstanding. A request that left the lane just before the stop arrived is
answered by the fabric like any other, and the lane drops that answer too.
It raises its quiet bit for the slot when its outstanding count
for the slot is zero, and no earlier than six cycles (``STOP_GUARD``) after
the stop. The six cycles cover the stop's way into the lane, a request that
is leaving the lane as the stop arrives, and the quiet bit's way back to the
sequencer.

The slot is released only when all of these hold:

* the host has accepted the slot's ``res_last`` beat,
* a stop for the slot has been sent to every lane,
* every lane reports the slot quiet.

A waiting command for the slot is then admitted. Because every
lane's count has reached zero, every answer to the old query has arrived
before the slot is reused, and no stale beat can reach the new query.
Because the host replaces a slot's lists only after it has accepted the
slot's ``res_last`` (:doc:`interface`), a waiting command never exposes
lists that the running query still reads.

Block diagram
-------------

.. code-block:: text

        north edge        qcmd_*                            res_*
                            |                                 ^
   +------------------------|---------------------------------|--------+
   | rila_pli               v                                 |        |
   |   cmd buffer --> sequencer --> match queue --> result arbiter,    |
   |                  |     ^                       ^     result skid  |
   |            cmd   |     | quiet                 |                  |
   |                  |     |              merge network (gated clock) |
   |   cand_out <-- cand <-- tree_mid <-- tree_in   ^                  |
   |   fill beat register, to every lane    ^       |                  |
   |   request arbiter --> request skid     |       |                  |
   |   BIST controller, ring node (ring_clk), reset synchronizers      |
   +-------|--------------------------------|-------|------------------+
           | cmd, cand, fill, BIST bus      | head  | stream
   +-------v--------------------------------|-------|------------------+
   | pli_lane (LANES copies)                |       |                  |
   |   lane_cand --> compare --> select --> head    |                  |
   |   fill buffer --> skip table, block buffer --> decoder --> stream |
   |   skip search --> block request                                   |
   |   BIST operations and compare, three sticky fail bits             |
   +-------------------------------------------------------------------+
        south edge        fill_*, breq_*

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Sequencer
     - ``pli_seq``
     - Slot table, admission, round tokens, stop and release
   * - Candidate tree
     - ``pli_cand_tree``
     - Largest head of a slot in three compare-select levels, and the
       all-equal test
   * - Merge network
     - ``pli_merge_net``
     - Union streams into sorted beats of eight IDs
   * - Match queue and result arbiter
     - in the top
     - Four intersection beats, and the choice between them and union beats
   * - Fill distributor
     - ``pli_fill_dist``
     - One beat register that drives the lanes, a credit counter per lane,
       the registered ``fill_ready``, drops for absent lanes, and the 13
       event registers that every lane counts the fabric's requests by
   * - Request arbiter
     - ``pli_breq_arb``
     - A pending bit per lane, round robin, and the request skid
   * - Command buffer, result skid
     - ``pli_skid``
     - Two-entry buffers with a registered ready, 11 bits for commands and
       267 bits for results
   * - BIST controller
     - ``pli_bist_ctrl``
     - March C- and checkerboard operations for every macro
   * - Ring node and core registers
     - ``pli_ring_node``, ``pli_ring_regs``
     - Ring frames on ``ring_clk``, and the handshake to the core registers
   * - Reset, synchronizers, clock gate
     - ``pli_reset_sync``, ``pli_sync``, ``pli_clock_gate``
     - Wrappers around the kit cells

.. list-table:: Units of a lane
   :header-rows: 1

   * - Unit
     - Function
   * - Skip table
     - One ``fakeram_256x64``, 64 entries a slot
   * - Block buffer
     - Two ``fakeregfile_128x64`` read and written as one 128-bit word, 32
       words a slot, circular
   * - Skip search
     - Finds the first block whose last ID is at or above the candidate, by
       a binary search over the slot's window for a long skip, and requests
       it
   * - Decoder
     - Unpacks four deltas a cycle and adds them onto the running base
   * - Head compare
     - Compares the candidate with the four IDs in the window and the four
       decoded IDs behind them, and selects the new head
   * - Union stream
     - Sends the union slot's IDs against five stream credits, with two
       more decoded groups queued behind the slot's group register
   * - Request and fill control
     - Block and window requests, the outstanding count of each slot, buffer
       writes
   * - Lane BIST
     - Drives the macros in ``mbist`` mode and keeps one sticky fail bit a
       macro

Candidate loop
--------------

The candidate loop has exactly eight registers, port registers included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Level
     - Logic ahead of it
   * - 1
     - ``lane_cand`` (lane input port)
     - lane
     - The broadcast wire from the spine, about 262 um to an end lane
   * - 2
     - ``compare``
     - lane
     - The candidate against the four window IDs and the four decoded IDs
       behind them
   * - 3
     - ``select``
     - lane
     - The first ID at or above the candidate, and the window pointer
   * - 4
     - ``head`` (lane output port)
     - lane
     - The new head, its ready and end flags
   * - 5
     - ``tree_in``
     - top
     - The wire from the lane, about 262 um from an end lane
   * - 6
     - ``tree_mid``
     - top
     - Compare-select levels 1 and 2
   * - 7
     - ``cand``
     - top
     - Level 3 and the all-equal test
   * - 8
     - ``cand_out``
     - top
     - The broadcast fan-out in the spine

A lane answers each candidate token with one head token for the same slot,
four cycles later. A slot's token therefore goes round the loop once every
eight cycles. The sequencer starts the four slots two cycles apart, so the
loop holds a token of every slot at once and completes a round every two
cycles. That is 4 rounds in 8 cycles, or 500 rounds per 1,000 cycles. The
workload run (``make parity-workload`` on the committed RTL) measures
``rounds_per_kcycle`` at 500.

The rate holds only if no token finds its lane's window used up. The
compare stage therefore also tests the group of four decoded IDs that
stands behind the window. A token that finds no window ID at or above the
candidate takes the group's first such ID, and the group moves into the
window. When the compare stage tested the window alone, one round in five
was lost to the refill, and the workload run on that RTL gave 400.

The wires between the lanes and the spine carry repeaters only, never a
register. A ninth register would make the loop nine cycles long, and four
slots would then complete 4 rounds in 9 cycles, 444 per 1,000. Each of the
two wire stages has the top side of the lane's port budget, 577.7 ps (see
`Port budgets`_). Two assertions check the loop's latency in every bench
run. ``head_answers`` in ``pli_cand_tree`` checks that every lane in a
token's mask answers with a head four cycles after the candidate reaches
it. ``loop_eight`` in ``pli_seq`` checks that a token sent on ``cand_out``
comes back as its slot's candidate seven cycles later, at the slot's next
turn, which holds only while the loop has exactly eight registers.

Union merge network
-------------------

The merge network is a tree of two-way merge units in the style of FLiMS.
Four leaf units each merge two lane streams into 2 IDs a cycle, two middle
units merge those into 4 IDs a cycle, and the root merges into 8 IDs a
cycle. A unit with an output of w IDs a cycle keeps one head register per
bank on each input, w heads in all, and compares head i of one input with
head w-1-i of the other. Its only loop is that 33-bit compare and select.
The bitonic stages after it are feed-forward and pipelined, and the root
ends in an eight-input bitonic merge network. Keys are 33 bits, the end flag
above the ID, so the end item sorts above every ID.

Behind the heads, each input has short tail queues that two banks share.
Keys for banks j and j+w/2 alternate, so one queue holds them in order and
its front key refills the older head. The tail of each level follows from
how that level judges space:

.. list-table::
   :header-rows: 1

   * - Level
     - Keys behind each input's heads
     - Reason
   * - Leaf
     - Three
     - The two heads and three tail keys hold exactly the lane's five stream
       credits (``STRM_CREDITS``)
   * - Middle
     - One, in the second of its two queues
     - A middle counts the keys that leave in the same cycle as free space,
       so its first queue needs no tail
   * - Root
     - Two rows of four (``ROOT_ROWS`` = 2)
     - The root judges space from its registers alone, so ``out_ready``
       stops there and reaches no unit upstream

One root row is enough for eight equal lanes. With unequal lane counts
under its two inputs, for a union of fewer lanes than are built, the root
then idles one cycle in four or eight. The second row keeps such a union at
one ID a cycle for each of its lanes, for 264 more flops. The workload run
measures only the eight-lane union.

After the root, equal IDs are adjacent. A place whose ID equals the one
before it is masked. Across beats, a one-bit flag records whether a beat
that enters repeats the top ID of the beat still held in the output
register. The network's clock is gated while no union runs, and it stays
on until every stream credit has gone back to its lane.

A lane spends a returned stream credit in the cycle it reaches the lane's
input register. Five credits cover the loop from a lane's stream register
to the leaf and back only without a counter stage in between. Each lane
also queues two more decoded groups behind the union slot's group register.
The decoder pauses for about ten cycles between two blocks, while the
window and the group register hold only eight IDs, so without the queue the
stream stalled at every block boundary. On the RTL before these two
changes the workload run gave 6,284 IDs per 1,000 cycles.

Eight lanes streaming one ID a cycle give 8 IDs a cycle, or 8,000 per 1,000
cycles (``union_ids_per_kcycle``). The union reaches that rate only when all
of these hold:

* the union runs alone, so no intersection match takes a cycle of the result
  port,
* the lists have equal density and interleave evenly, so the root draws on
  every lane at one ID a cycle, the most a lane can send,
* every block width is 16 or less, so two blocks fit a slot's 32 buffer words
  and the fetch of the next block overlaps the streaming of the current one,
* the fill and result ports stay ready.

At a width of 16, eight lanes need 8 x 16 = 128 bits of block words a cycle,
half of the fill port's 256. A block of 128 IDs streams for 128 cycles, which
is the time that the fetch of its successor has, so a fabric latency of up
to about 100 cycles keeps the rate. On other lists the rate is lower and has
no bound.

.. list-table:: Union rates from the workload run (``make parity-workload``, committed RTL)
   :header-rows: 1

   * - Figure
     - Lists
     - IDs per 1,000 cycles
   * - ``union_ids_per_kcycle``
     - Eight even, interleaved lists
     - 8,000
   * - ``union_random_ids_per_kcycle``
     - Eight random lists
     - 1,193

Fill path
---------

A fill beat passes through these registers on its way to a lane:

#. the beat register at the port, 260 bits of data, slot, kind and last,
   with the lane held one-hot, which drives the west and east branches and
   every lane's fill input directly,
#. the lane's fill input register,
#. the lane's four-beat fill buffer (``FILL_CREDITS``).

The top keeps a credit counter for each lane, which starts at four. The
beat in the register goes to its lane in any cycle in which the lane has a
credit, and the lane returns a credit when it frees a buffer entry.
``fill_ready`` comes from a register. It is computed a cycle ahead from the
counters as they will stand, and is set when the beat register will be
empty or its beat's lane will have a credit. A new beat can therefore enter
in the same cycle as the held one leaves. A lane writes a block beat as two
buffer words over two cycles and a skip beat as four entries over four
cycles. Fill writes take priority over the skip search on the single-port
skip table.

The lanes' four-beat buffers are the only per-lane queues. A beat for a lane
with no credit waits in the beat register with ``fill_ready`` low, and the
beats behind it wait at the port, even those for other lanes. The first
plan had a queue for each lane in the distributor, so that a full lane held
up no other lane. That queue was given up to keep the top within its 5,600
flops, since even two beats a lane would take 8 x 2 x 263 = 4,208 flops.
The port skid and the trunk register of the first plan went for the same
reason (see `Flop budget`_). The beat register must now reach the fill
inputs of the end lanes, about 262 um away, within the top side of the lane
budget (577.7 ps). The placed top meets setup on every path, these
included, by +53.7 ps with ideal clocks (run record "Top Vt recovery").

A lane drains at most one block beat every two cycles or one skip beat every
four. Its four credits cover its credit loop, from the top's counter to the
returned credit, at that rate. The port therefore runs at one beat a cycle
while the fabric interleaves answers for two or more lanes. It loses cycles
when the fabric sends one lane's answer faster than the lane drains it. A
16-beat window answer sent back to back holds the port at one beat every
four cycles for most of the 64 cycles that the lane needs to write it, and
a block answer at one beat every two. A union at widths of 16 or less needs
half the port's rate and absorbs such stalls. At a width of 32 it needs the
whole port, and every stall lowers the union rate.

Requests and outstanding counts
-------------------------------

Each lane makes its own requests. It asks for a window of 64 skip entries
(16 beats) when a slot starts and whenever the search passes the window's
last entry, and for a block of width w (``ceil(w/2)`` beats) as soon as its w
words, rounded up to an even number, are free in the slot's circular
buffer. An entry with ``count`` = 0 ends the list. A beat with ``fill_last``
ends one answer, not the list. When a window is refilled the lane keeps the
last ID of the previous block as the base for the next block's first delta,
so lists longer than 64 blocks decode without a break.

A lane has one request credit (``BREQ_CREDITS``). It sends a request as a
one-cycle pulse and holds ``breq_data`` in its output register until the
credit comes back. The request arbiter keeps one pending bit for each lane
and grants round robin. At the grant it reads the request from the granted
lane's held output register into the request skid and returns that lane's
credit. The skid stores the 38 bits in use (lane, slot, kind, offset and
beat count), two entries deep, and drives the reserved bits of
``breq_data`` as 0. The lane holds the data so that the top needs no copy
of eight requests (see `Flop budget`_). Two assertions in the arbiter check
in every bench run that a lane sends only with its credit back and holds
its pins while it waits.

Each lane counts the requests of each slot twice. Its own count rises when
a request leaves the lane and falls when the beat with ``fill_last`` leaves
its buffer, and the slot's quiet bit waits for it. The fabric's count
follows the ports. The fill distributor registers every transfer of
``breq_*`` and every take of the fill port, with their lane, slot and
``fill_last``, and sends these 13 bits to every lane (``fabric_request`` and
``fabric_beat``). A lane registers them again as they arrive and keeps the
events of its own id. Its count and the events lag the ports by the same
two cycles, so at a take for the lane the count holds exactly the requests
transferred before the cycle of the take, less those whose ``fill_last``
beat was taken before it. The beat's verdict is whether that count is zero
for its slot. The verdict waits in a queue of two entries for the beat to
reach the lane's fill port register, or goes straight to a beat that
arrives with it, and is stored in the buffer beside the beat. A beat whose
verdict is stray is dropped at the head of the buffer and counted in
``FILL_DROPS``, so a beat that waits at the port or behind other beats can
no longer be judged against a query that started after it. Any other beat
answers a request that the lane's own count still holds, which an assertion
checks in every bench run. Five bits hold a fabric count: a slot has at most
16 block requests (two words each at least, in 32 words of buffer) and one
window request outstanding, and an assertion checks that no count wraps.
The fill tag carries no query identity, so the verdicts, the fabric's
in-order answers for each lane and slot, and the release rule together make
sure that every beat reaches the query that asked for it.

Memories
--------

.. list-table:: Macros of a lane
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Wrapper
     - Address
   * - Skip table
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - ``pli_sram_sp256x64``
     - ``{slot, entry[5:0]}``
   * - Block buffer, low and high halves
     - 2 x ``fakeregfile_128x64``
     - 8.36 x 33.60
     - ``pli_sram_tp128x64``
     - ``{slot, word[4:0]}``

Each wrapper holds the macro, one 2:1 mux on every macro input (functional
or BIST, selected by ``mbist_en``) and the read capture register
``rdata_q``. The wrappers carry ``keep_hierarchy``, so synthesis builds each
of them apart and the select stays one cell (AO32 or AO22) in front of each
macro input. When synthesis was free to flatten them, it merged the select
into the address and enable logic, two to five cells deep. The netlist is
still written flat, with the wrappers' paths in the cell names, so the
layout scripts and checks find ``u_skip_table.rdata_q[*]`` as before. Hold
buffers that repair adds between the mux and a macro input are buffers, not
a second mux level.

The kept hierarchy alone does not bind the mapping inside a wrapper. Lane
1.5's first synthesis, of RTL that left the wrappers as they were, split the
read-enable select of ``u_buf_lo`` into an AND2 on the BIST side and an
AO21, so ``ren_in`` and ``rclk`` (through the read gate's enable) saw two
BIST levels. From release 1.5 on, each wrapper selects every macro input bit
with one instantiated ``AO22x1`` cell, ``(mbist_en & bist) | (~mbist_en &
func)``, in a generate loop ``g_select[*].u_mux``: 80 cells in each buffer
half and 74 in the skip table. The synthesis script marks the instantiated
AO22 cells dont_touch, as it does the clock gates, so synthesis can neither
split nor merge them; layout repair may size them (AO22x1 to AO22x2) or
swap their threshold voltage, which keeps one cell. The inverted select is
an inverter, which the memory-path check follows as a buffer.

The capture register must be placed within 15 um of the macro's read pins,
with nothing between them but its own load enable. The kit has no enable
flop, so ``if (read_q) rdata_q <= macro_rdata`` leaves a hold mux (an AO32)
in front of each register, whose other data input is the register's own
output. That mux is functional, not BIST logic. The memory-path check
counts a cell as a load enable only when it stands right behind the read
pin, drives nothing but D pins of registers, takes each of those registers'
outputs on another input, and has no input that depends on ``mbist_en``.

The read pins lie on the lower 18.2 um of the skip table's pin edge and the
lower 9.1 um of a buffer half's. Left alone, the placer pulled the skip
table's capture registers into the walker, up to 80.7 um from its pins.
Global placement therefore holds each wrapper's capture registers and their
hold muxes in bands of eight registers beside the read pins, just outside
the macro's halo. A band is sized for 60% fill, 2.646 um wide for the skip
table and 5.940 um for a buffer half. The bands are released after global
placement, before the chains are stitched and the ports buffered, because
the placer keeps every other cell, repair buffers included, out of a
region.

.. list-table:: Read paths of the placed lane (run record "Lane memory paths")
   :header-rows: 1

   * - Macro
     - Worst distance, read pin to capture register
     - BIST mux levels on the inputs
     - Cells between, load enables aside
   * - ``u_buf_hi``
     - 7.43 um
     - 1
     - none
   * - ``u_buf_lo``
     - 7.25 um
     - 1
     - none
   * - ``u_skip_table``
     - 4.95 um
     - 1
     - none

The macro views give 218 ps from clock to read data and 50 ps of setup and
hold, at the typical corner only. Sign-off derates such views by 10%, so a
read takes about 240 ps of the 888.8 ps cycle before the capture register.
These are estimates. The macros' clock pins are kept off the lane's clock
tree while it is built, so that they do not get a tree of their own. Each
macro then gets one buffer beside its pins, fed from the net that feeds
the leaf of its nearest capture registers, and is clocked at most 30 ps
after the mean of the registers (run record "Lane clock tree and
routing"). Without the buffer, a register file's two 25 fF clock pins and
30 um of wire gave a 139 ps slew and a clock 60 ps late. The decoder reads only buffer words written in an
earlier cycle, and a read and a write of the same word never meet in one
cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``mbist``
     - ``shift``, ``capture``
     - Enters at
   * - ``clk``
     - 888.8 ps
     - 10.0 ns
     - South edge, at the spine
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10.0 ns, in phase with ``clk``
     - West edge

Setup is timed at SS (0.63 V, 100 C) with 27 ps of uncertainty, and hold at
FF with 8 ps. Power and IR drop are taken at TT. Sign-off applies 5% OCV
derates, and 10% on the SRAMs, whose views are typical only.

In ``func`` and ``mbist`` every path between ``clk`` and ``ring_clk`` either
enters a two-flop synchronizer (``pli_sync``) or belongs to a handshake bus
that is held stable while its request or acknowledge is synchronized. These
paths are bounded by a maximum delay of one ``clk`` period (888.8 ps) with
clock latency ignored, and have no hold check, because the receiving side
samples them only after the synchronized control has arrived. In ``shift``
and ``capture`` the tester drives both clocks in phase, and they are timed
as synchronous clocks. The scan chain that passes from ``ring_clk`` flops to
``clk`` flops does so through a lockup latch.

``clk`` enters at the south edge beside the spine. A trunk on M6 and M7
feeds the spine, the west-end region, the channels and each lane's clock
pin, and its arrival at each lane pin is balanced to the lane's own
insertion delay, so that flat timing across both levels sees little skew.
``ring_clk`` feeds only the west-end region.

The lane's tree is built of ``BUFx12f_ASAP7_75t_L`` alone, with its wires
priced on M5 and a skew bound of 30 ps. Its mean insertion delay at the
registers is the figure that the top's trunk balances to:

.. list-table:: Lane insertion delay at the RTL freeze (run record "Lane sign-off pass")
   :header-rows: 1

   * - Stage
     - SS
     - FF
   * - After the clock tree
     - 193.9 ps
     - 118.7 ps
   * - Routed and extracted
     - 184.7 ps
     - 113.8 ps

The lane's views carry the routed tree as the clock pin's tree path, and
the top's tree balances each lane pin against it. After the top's tree the
lanes' registers arrive at 357.9 to 368.1 ps at SS against 362.3 to
370.7 ps for the top's own, and at 230.2 to 242.5 ps at FF against 237.0
to 257.1 ps. The ring clock's tree is then delayed at its root by BUFx4
stages until it lies within one stage of the core's (five stages, 373.6 ps
against 365.9 ps at SS), because in ``shift`` and ``capture`` its words
into ``u_ring_regs`` are timed against ``clk`` (run record "Top route").

Clock gates stand behind ``pli_clock_gate``, on the kit's ICG cell. The top
gates the merge network's clock while no union runs, from a registered
enable. In ``test_mode`` the gate's test enable holds every gate open.

Resets
------

Each reset pin passes through ``pli_reset_sync`` in its own domain. The
synchronizer asserts at once and releases after two clock edges, and in
``test_mode`` it passes its pin. The synchronized core reset drives the top's
logic directly and each lane through two registers, one at the top beside
the lane and one inside the lane. Every other register uses a synchronous
reset, because the ASAP7 scan flop has no asynchronous one. Data registers
that a valid bit qualifies have no reset, except the head registers of the
result and request skids. Those drive ports and are cleared in reset, so
that every output is known while its valid is low. Every valid and ready
output of the core is gated by the synchronizer's output, so it falls as
soon as ``rst_n`` falls.

The minimum lengths in :doc:`interface` are derived as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the low time must cover
     - Time
   * - ``rst_n``, 24 cycles of ``clk`` (21.3 ns)
     - Two synchronizer flops and the two lane reset registers,
       4 x 0.889 ns, then the ring node's two synchronizer flops and one
       ``ring_clk`` cycle to act on the core reset, 3 x 4.0 ns
     - 15.6 ns, which is 18 cycles of ``clk``
   * - ``ring_rst_n``, 4 cycles of ``ring_clk`` (16.0 ns)
     - One ``ring_clk`` edge to clear the node's request, three ``clk``
       cycles for the core side to see it and drop its acknowledge, 2.7 ns,
       and two ``ring_clk`` cycles for the node's synchronizer to show the
       acknowledge low, 8.0 ns
     - 14.7 ns

The 24 cycles of ``rst_n`` leave 5.8 ns beyond the 15.6 ns. That is more
than one ``ring_clk`` period, which covers the phase at which the core reset
meets ``ring_clk``.
With that length the ring node always sees a core reset, abandons an access
in progress and answers Error, so a handshake is never left half done.

A reset of ``rst_n`` alone clears the slots, the lanes, the queues, the BIST
controller and its fail bits, and the core side of the ring handshake.
Queries in progress are lost and return no ``res_last``. The ring node goes
on forwarding frames, answers ``ID`` as usual and answers every core
register with Error until it sees the core out of reset. It sees the core
reset through its own two-flop synchronizer on ``ring_clk``, so the Error
window starts a few ``ring_clk`` edges after ``rst_n`` falls and ends a few
edges after it rises. :doc:`interface` gives the window's edges, and the
host repeats an access that answers Error.

A reset of ``ring_rst_n`` alone clears the ring node and its synchronizers.
The node's reset synchronizer releases it at the second ``ring_clk`` edge
after ``ring_rst_n`` rises, so the first header it takes is the one sampled
at the third edge. Until its synchronizer of the core's state has settled,
the node answers every core register with Retry and starts nothing
(:doc:`interface`, section "Resets"). The core side sees the request fall
and completes the handshake without starting a new access. An access that the core had already taken completes, and only
its answer is lost with the frame. Queries, fills, requests and a BIST run
go on. The two resets may overlap in any order.

No port accepts a transfer while the logic behind it is in reset. The core's
valid and ready outputs are low from the fall of ``rst_n`` until three edges
after it rises. The lanes leave reset two cycles after the top logic. A
lane's first clock edge out of reset is the fifth after ``rst_n`` rises, one
edge after the ports open, and a command or beat taken at the fourth edge
reaches a lane's input registers no earlier than the fifth. No transfer
therefore reaches a lane in reset. While ``ring_rst_n`` is low ``ring_out``
is idle and ``ring_in`` is ignored.

Port budgets
------------

The functional budgets of the top's ports, and the point they count from,
are in :doc:`interface`. In ``shift`` and ``capture`` every port,
``scan_in``, ``scan_out`` and ``scan_en`` included, has 3.0 ns of the
10.0 ns period outside. In ``func`` and ``mbist`` the test pins are static.

Every lane input is registered at the lane's edge and every lane output
comes straight from a register. The exceptions are ``clk``, ``rst_n``, the
tied ``lane_id`` and the test pins. A path between a lane register and a top
register gives 65% of the period to the top side and 35% to the lane side.

.. list-table:: Lane port budgets
   :header-rows: 1

   * - Mode
     - Period
     - Top side (lane's external delay)
     - Inside the lane
   * - ``func``, ``mbist``
     - 888.8 ps
     - 577.7 ps
     - 311.1 ps
   * - ``shift``, ``capture``
     - 10.0 ns
     - 3.0 ns
     - 7.0 ns

The lane's own timing holds its side to 311.1 ps, and the flat timing script
checks that the two sides together close across the boundary. In the test
modes the lane takes the same 3.0 ns outside as the engine's own ports. No
path is near its limit at 10 ns, and flat timing checks both sides together.

You can build another implementation of the lane to the table below. It
gives every port group of the lane's constraints with its budget and its
worst slack, and then the lane's clock insertion delay, supply drop and
power. ``make budget-table`` generates it from the lane's sign-off run
(record "Lane sign-off pass") and the flat timing sessions (record "Flat
timing"). The flat slack of each port group is not yet measured.

.. include:: budgets_table.rst

Memory BIST
-----------

In ``mbist`` mode a write of 1 to ``CONTROL`` bit 0 starts the controller,
which tests all 24 macros in parallel at one operation a cycle over
addresses 0 to 255:

.. list-table::
   :header-rows: 1

   * - Pass
     - Elements
     - Operations an address
     - Cycles
   * - March C-
     - up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)
     - 10
     - 2,560
   * - Checkerboard
     - up(w cb), up(r cb)
     - 2
     - 512
   * - Total
     -
     - 12
     - 3,072

The data word is all zeros or all ones for March C-, and alternating bits
(0x5555...), inverted on odd addresses, for the checkerboard. The controller
pulses a clear at the start, and broadcasts operation, address and data to
the lanes through one register stage in the spine and the lanes' input
registers. Each lane compares read data at the capture register and keeps
one sticky fail bit a macro.

The 128-word buffer halves decode only seven address bits, so they ignore
every operation whose address bit 7 is set. Otherwise, in up(r0, w1),
address 0 would write a 1 into word 0 and address 128 would then read that
word expecting a 0, and every good buffer would fail. The buffers thus see
1,536 operations, the same March C- and checkerboard over 128 words.

The whole sequence is counted from the start write to the end of the last
status read and must stay within 6,000 ``clk`` cycles. One ``ring_clk``
cycle is 4.5 ``clk`` cycles, and a frame is two words.

.. list-table::
   :header-rows: 1

   * - Step
     - One engine on the ring (the bench)
     - Sixteen engines
   * - Start write, until the controller starts
     - about 15
     - about 85
   * - Operations
     - 3,072
     - 3,072
   * - Pipeline drain to the sticky fail bits
     - about 10
     - about 10
   * - Reads of ``BIST_FAIL1`` until bit 15 is set, at most one read late
     - about 40
     - about 160
   * - Read of ``BIST_FAIL0``
     - about 40
     - about 160
   * - Total, ``clk`` cycles
     - about 3,180
     - about 3,490

A read takes two frames, the first answered Retry and the second Done. With
one engine a read takes about nine ``ring_clk`` cycles, most of them in the
two synchronizers of the handshake. With sixteen engines the host must wait
for each frame to come round the ring, 18 ``ring_clk`` cycles, before it
knows the answer. Both totals leave more than 2,500 cycles under the limit.
The mbist run measures ``bist_cycles`` at 3,171 for one engine on the ring.
The mbist_buffer and mbist_skip runs plant a stuck bit in one buffer half
and in one skip table and find exactly that fail bit set. The mbist_bridge
run ties a bit of one skip-table word to the bit below it. Only a
checkerboard of the right phase shows such a bridge, and the run finds
exactly that macro's fail bit set.

Scan
----

Each lane has eight scan chains of at most 700 flops, and the top has eight
of its own held to the same length. Chain c of the top uses ``scan_in[c]``
and ``scan_out[c]``, and chain c of lane k uses bit 8k+8+c. The top's
chains start at the west edge. The lanes' chain wires run from the west
edge to each lane's north and south edges on M6 and M7, with repeaters in
the channels.

Scan flops replace plain ones at the end of the floorplan, and the chains
are stitched by location after global placement, in a serpentine over
bands of 2.16 um, which keeps the chain wiring short. The four flops of the
two reset synchronizers need an asynchronous reset, which the ASAP7 scan
flop lacks, so they stay out of the chains. In ``test_mode`` they pass
their pins, and every clock gate is open. With ``LANES`` below 8 the absent
lanes' ``scan_in`` bits are unread and their ``scan_out`` bits are driven
to 0.

.. list-table:: Chains of the placed design
   :header-rows: 1

   * - Level
     - Chains
     - Run record
   * - Lane
     - 579, and 580 in the other seven
     - "Lane memory paths"
   * - Top, chain 0
     - 677: the 70 ``ring_clk`` flops of the ring node, the lockup latch,
       607 ``clk`` flops
     - "Top scan chains"
   * - Top, chains 1 to 7
     - 677 in chains 1 to 6, 678 in chain 7, ``clk`` flops only
     - "Top scan chains"

The ring node's flops are found by their clock, not by name, and lead
chain 0 next to the west-edge scan ports. They pass to the ``clk`` flops
through one lockup latch, a ``DLLx1_ASAP7_75t_L`` on ``ring_clk``. The latch
is open while ``ring_clk`` is low, so it holds the ring node's last bit
through the rising edge at which both clocks shift. The stitch stops if a
chain would exceed the limit or the ring node's flops do not fit in
chain 0. No chain may end on the first stage of a synchronizer. Where a
cut falls there, the chain ends on the nearest flop before it.

``scan_en`` is held by case analysis in every mode, so the placer's repair
sees no slew on it and left 388 buffers in a deep chain. The flow removes
them and builds a tree of its own in two levels of ``BUFx4_ASAP7_75t_L``,
with at most 24 loads a buffer gathered in tiles of 10.8 um: 285 buffers
for the 5,417 SE pins and 23 above them. Read in ``shift`` with the case
analysis lifted, the worst slew at an SE pin was 168 ps, against a limit of
320 ps (run record "Top scan chains").

The scan shift simulation (``make scan-shift-top``, run record "Top scan
chains") passes on all 72 chains of the top with its lanes, each with its
traced length and polarity, and steps through the lockup latch as a stage
that adds no flop. It drives both clocks from one wire with no delay, so it
cannot show what the latch is for. Only timing sessions with ideal clocks
have judged the latch so far. In ``shift`` the latch meets hold by
+50.9 ps, and in ``func`` the path from the latch to the first ``clk`` flop
leaves +624.3 ps under the 888.8 ps bound between the clocks. The latch's
place on the ``ring_clk`` tree and the hold of the chain links
wait for the top's clock tree.

Flop budget
-----------

Eight chains of at most 700 flops bound each level at 5,600 scan flops. The
plan counted the top's units from their widths. The measured column counts
the flops of the netlist of the run "top synthesis after the flop cuts"
(``make synth-top``, lanes as black boxes) by the unit in their names.

.. list-table:: Top flops, planned and measured
   :header-rows: 1

   * - Unit
     - Planned
     - Measured
     - Measured content
   * - Merge network
     - 3,300
     - 3,385
     - Heads and shared tail queues, the output beat register, credit
       returns, control
   * - Result arbiter, match queue and result skid
     - 679
     - 695
     - Skid 2 x 267, queue of four matches, grant state
   * - Fill distributor
     - 813
     - 294
     - Beat register 260, one-hot lane 8, eight 3-bit credit counters,
       ready and drop
   * - Command buffer
     - 24
     - 25
     - Two entries of 11 bits, valid and ready bits
   * - Request arbiter
     - 83
     - 103
     - Request skid 2 x 38, pending bits, round-robin state, credits
   * - Candidate tree and sequencer
     - 500
     - 713
     - ``tree_in``, ``tree_mid``, ``cand`` (438), and in the sequencer
       ``cand_out``, the held candidate of each slot and the slot table
       (275)
   * - BIST controller, bus register and fail bits
     - 52
     - 70
     - Controller 33, bus register 13, fail bits 24
   * - Ring node and core registers
     - 120
     - 123
     - 70 on ``ring_clk``, 53 on ``clk``
   * - Lane reset registers
     - 8
     - 8
     - One a lane
   * - Reset synchronizers, merge clock flag
     - 0
     - 5
     - Four synchronizer flops, outside the chains, and one flag
   * - Total
     - 5,579
     - 5,421
     - 179 under 5,600, at most 678 a chain

The first synthesis of the top counted 6,928 flops (run record "Top first
synthesis"). Three changes brought the count down, and each keeps to
:doc:`interface`:

* The fill port keeps one beat register that drives the lanes, in place of
  the two-entry port skid and the trunk register (789 flops planned).
* The request arbiter reads the request from the lane's held output
  register at the grant, so it keeps a pending bit a lane and a request
  skid of the 38 bits in use.
* The merge network keeps heads per bank with shared tail queues, and went
  from 4,056 to 3,385 flops.

The result port keeps its two-entry skid (534 flops). A synthesis trial of
the top with a single result register missed by 212.7 ps on the path from
``res_ready`` through the merge network's ready chain. With the skid,
``res_ready`` ends at a register. The RTL registers no reserved or constant
bit, rather than leave it to synthesis to remove.

The lane was planned at 5,200 flops, 650 a chain. The run "lane synthesis
after the throughput fix" (``make synth-lane``) counts 4,639, which gives
eight chains of at most 580. The flops added by that fix over the first
synthesis (4,367) are the two queued groups of the union stream (268) and
the compare stage's four hit bits for the group register.

.. list-table:: Cells, planned and measured at synthesis
   :header-rows: 1

   * - Level
     - Planned cells
     - Measured cells
     - Measured flops
     - Limit
   * - Lane (run record "Lane memory paths", wrappers kept whole)
     - 22,000
     - 22,399, the three macros included
     - 4,639
     - 44,000 cells
   * - Top (top synthesis after the flop cuts)
     - 14,000
     - 27,505, the eight lane boxes included
     - 5,421
     - 28,000 cells
   * - Engine, ``LANES`` = 8
     - 190,000
     - about 206,700
     -
     -

The top has about 22,000 cells besides its flops, far above the 8,400 of
the plan, and its 27,505 cells stand 495 under its limit. The union merge
network alone holds about 17,000 of them.

``LANES`` was set to 8 at the first synthesis of both levels (run records
"Lane first synthesis" and "Top first synthesis"), where eight lanes and
the top came to 190,722 cells, 0.4% over the estimate, against about
170,900 with seven. Since then the lane has grown by its throughput fix and
by the wrappers that keep their hierarchy (21,316 and then 22,399 cells),
and the top has shrunk by its flop cuts. Eight lanes of 22,399 cells and
the top's 27,497 standard cells now come to about 206,700, 8.8% over the
estimate (run record "Synthesis counts at full size").

Floorplan
---------

The strip stands with its long edges north and south and is held between
neighbors whose outlines are fixed. The lanes stand in one row,
``u_lane0`` to ``u_lane3`` west of a central spine and ``u_lane4`` to
``u_lane7`` east of it. The east four are mirrored about the y axis. The
layout flow sizes the strip from the lane's LEF. Widths are rounded to
whole sites of 0.054 um and heights to rows of 0.27 um, and x is given to
0.1 um.

.. list-table:: Floorplan (x from the west edge, core from y = 1.89 to 161.19 um)
   :header-rows: 1

   * - Region
     - Width (um)
     - x (um)
   * - West-end region
     - 5
     - 0 to 5.04
   * - ``u_lane0`` to ``u_lane3``
     - 58.914 each, 8 um channels between
     - 5.04, 71.95, 138.86 and 205.78
   * - Gap, spine, gap
     - 10, 40 and 10
     - 264.69 to 324.68 (spine 274.69 to 314.69)
   * - ``u_lane4`` to ``u_lane7``, mirrored
     - 58.914 each, 8 um channels between
     - 324.73, 391.64, 458.55 and 525.46
   * - Room for pin alignment, margin
     - 0.33 and 2
     - 584.38 to 586.71
   * - Strip
     - 586.71 x 163.08, ratio 3.60
     -

The strip sums to 5 + 8 x 58.914 + 6 x 8 + 2 x 10 + 40 + 0.33 + 2 =
586.71 um. The height is the lane's 159.30 um with a margin of 1.89 um
(seven rows) north and south. The flow moves each lane east by up to one
M5 track to put its pins on the tracks, and the room at the east end is
for the eight moves. The channels, 8 um wide, stay within the 12 um limit,
and the ratio is 3.598. The centres of the end lanes lie about 260 um from
the centre of the spine.

The first plan gave the west-end region and the channels 10 um each. They
are 5 and 8 um, because the lane grew and the strip must stay near its
ratio. They hold only the ring node, the buffers of the test pins and
repeaters.

The lane's core is 1,071 sites by 586 rows (57.834 x 158.22 um) inside a
0.54 um margin, so the lane is 58.914 x 159.30 um. The outline follows from
54% utilization (standard cells and macros over the core) on the placed
lane, and from the strip's ratio of 3.6. With the lane's cell and macro area
A fixed, a lane of height h gives a strip of 8 A / (0.54 h) + 115.4 um by
h + 3.78 um, where 115.4 um is the strip's length outside the lanes. The
ratio is 3.6 at h = 159.2 um, which the 586 rows round to. The run record
"Lane first synthesis" set the first outline at 1,005 sites from the
first synthesis, and the core was widened to 1,080 sites by 562 rows after
the throughput fix. That lane of 59.40 x 152.82 um stood at 55.8% and gave
a strip of 3.77:1, so it was made taller and narrower at the RTL freeze.

.. list-table:: Lane utilization at placement
   :header-rows: 1

   * - Item (um2)
     - 1,080 sites by 562 rows
     - 1,071 sites by 586 rows
   * - Standard cells, placed with scan flops and buffers
     - 3,674 (from the share)
     - 3,679
   * - Skip table and two buffer halves
     - 1,264
     - 1,264
   * - Core
     - 8,849.5
     - 9,150.5
   * - Share of the core
     - 55.8%
     - 54.0%

The figures are those of ``make check-floorplan-lane`` on the placed lane,
the first from the run record "Lane placement" and the second from the
placement of the RTL freeze.
The clock tree and hold repair add cells after placement, which the check,
run on the placed lane, does not see.

The spine holds the candidate tree, the merge network, the sequencer, the
fill distributor, the request arbiter, the BIST controller and the port
registers of the north and south interfaces. The top's cells take
3,791.5 um2 at synthesis (top synthesis after the flop cuts), and about
4,190 um2 once the scan swap is counted. That is 68% of the spine's
6,115 um2, against 43% in the first plan, before the clock tree and repair,
which add 8 to 24% of cell area on ASAP7. The west-end region holds the
ring node, the buffers of the test pins and the top's scan-in repeaters.
The channels hold the repeaters of the wires that run over the lanes. The
placed use of each area is in ``runs/``.

In each lane the three macros stand in one column on the lane's outer side,
109.2 um tall (42.00 + 2 x 33.60) and 16.72 um wide. In the lane's own
coordinates the column stands at the west edge, flipped about the y axis so
that the macros' pins, all on their left edge on M4, face the logic. The
mirrored east lanes then have their column on their east side, again facing
the spine. The capture registers sit against the read pins, then the
decoder, the compare and the port registers toward the lane's north and
south edges. A lane's signal pins are on M5 on its north and south edges
only, so a mirrored lane connects like an upright one.

The lanes route on M1 to M5. The top routes signals up to M7, and a head or
candidate wire to an end lane crosses up to four lanes and four channels on
M6 and M7. About 1,000 top wires cross the cut beside the spine: heads,
streams and requests of four lanes, the fill beat bus, the candidate,
command and BIST buses, and the scan chains. M6 has about 2,390 tracks over the
153 um height at its 64 nm pitch, so the cut takes about 42% of them.

Power grid and IR drop
----------------------

The lanes build their grid up to straps on M5, 0.312 um wide and 5.4 um
apart for each net. The top builds its grid on M8 and M9. Its M8 straps,
0.544 um wide and 5.4 um apart for each net, cross every lane and drop
through M7 and M6 onto each M5 strap they cross. Over a lane's macro column
every strap lands, and elsewhere every other one, so the landings are 5.4
and 10.8 um apart, within the bound of 20 um. The M9 straps are 1.6 um wide
and 10.8 um apart, and the engine is fed over them.

The static drop limit of 2% is shared between the levels, because their
drops add. A lane gets 0.5% and the top 1.5%, which is 3.5 mV and 10.5 mV
of the 0.7 V TT supply. The lane's drop is analysed with its supplies fed
only at the points where the top's straps land, not along the whole strap,
so that the two shares add up to the flat drop, and ``make check-ir-sum``
adds the two levels' figures for each rail. For the same reason the lane's
abstract gives its supply pins as pads at those points, 0.312 x 0.544 um on
M5, and obstructs the rest of each strap, so that the top's analysis puts
the lane's current where it lands and its drop ends where the lane's
begins. Each skip table is taken at
4 mW and each buffer half at 3 mW, 10 mW a lane.

The register files set the lane's straps. Each is 8.36 um wide, so two
straps of each net feed its 3 mW, and with 0.12 um straps landed every
10.8 um their pins dropped 1.14%. The trials of the record "Lane supply
straps and landings" showed that neither wider straps nor denser landings
alone reach 0.5%, and both together give 0.44% (record "Lane sign-off
pass"). The top's denser landings cost M6 tracks over the lanes, which the
record "Top route" weighs.

Cells and threshold voltage
---------------------------

Cells are LVT, and SLVT where timing needs it, at most 28% of the cells of
each level. The clock gate, flops and clock buffers follow the same rule.
``make check-vt-lane`` and ``make check-vt-top`` count the share on the
placed DEF, with taps set aside, and fail above 28% or on any other
flavour.

The setup repair after placement reaches for SLVT cells first, and at the
top the share moved between 17% and 33% with small changes of the flow.
With the chains stitched it reached 32.8%. The top's flow therefore gives
the spare slack back after the setup repair, which turns every cell that
can be LVT back to LVT, and then repairs setup a second time toward a
margin of 80 ps for the wires that routing adds.

.. list-table:: SLVT share and setup of the placed levels
   :header-rows: 1

   * - Level
     - SLVT share
     - Setup at placement, ideal clocks
     - Setup on global routes
     - Run record
   * - Lane
     - 13.0% (3,135 of 24,135)
     - +34.6 ps
     - not run at placement
     - "Lane memory paths"
   * - Top, setup repair only
     - 32.8%
     - +37.0 ps
     - -0.4 ps
     - "Top scan chains"
   * - Top, recovery and second repair
     - 24.2%
     - +53.7 ps
     - -35.5 ps
     - "Top Vt recovery"
   * - Lane, routed at the RTL freeze
     - 4.8% (1,216 of 25,539)
     - not measured
     - +37.8 ps routed and extracted
     - "Lane sign-off pass"
   * - Top, final after the route and ECO
     - 26.7% (12,892 of 48,373)
     - +94.3 ps
     - +8.5 ps routed and extracted
     - "Top route"

The top trades some slack on the global-route estimate for a share within
the limit, and its route and ECO keep it under 28%. The counts of the last
two rows exclude taps, fill and decap cells.

The top's final layout holds far more cells than its synthesized netlist,
because the repairs add buffers. The table below sorts the cells of the
final top of the record "Top route" by origin, and ``make cell-breakdown``
generates it from that layout and the synthesized netlist.

.. include:: cells_table.rst

Checks outside sign-off
-----------------------

The sign-off command measures timing, the ports, power and IR drop at each
level, and the bench figures ``union_ids_per_kcycle``,
``rounds_per_kcycle`` and ``bist_cycles`` against their goals. The project's
own checks cover the rest. Each reports its figure, fails when its input or
report is missing, and has a bad input that it must reject. ``make
signoff`` runs them on the final layouts, and the figures below are from
those layouts (run records "Lane sign-off pass" and "Top route").

.. list-table::
   :header-rows: 1

   * - Target
     - Covered by
     - State
   * - Lane utilization 54%, macro column and orientation, keep-outs, pin
       sides, routing layers, eight chains of at most 700 flops
     - ``make check-floorplan-lane``, bad case ``check-floorplan-bad``
     - Passes at 54.0% on the placed lane, 8 chains of 579 and 580 flops
   * - Channels 12 um at most, strip ratio 3.6 +- 0.2, lane orientation,
       pin edges, landing pitch 20 um or less, supply layers
     - ``make check-floorplan-top``, bad case ``check-floorplan-top-bad``
     - Passes on the final top: channels 8.0 um, ratio 3.60, landings at
       most 10.8 um apart
   * - Eight chains of at most 700 flops at the top, lockup latch at the
       clock change, a shift through every chain
     - The top's stitch, which stops over the limit, and ``make
       scan-shift-lane`` and ``scan-shift-top``, bad cases
       ``scan-shift-bad``
     - All 72 chains of the final netlists shift with their traced lengths
       and polarities (lanes 579 and 580, top 677 and 678). Shift only,
       without timing, and capture is not simulated.
   * - SLVT at most 28% of cells, LVT otherwise
     - ``make check-vt-lane`` and ``check-vt-top``, bad case
       ``check-vt-bad``
     - 4.8% in the routed lane, 26.7% in the final top alone, 9.0% flat
   * - One mux level on macro inputs, none on read data, capture register
       within 15 um of the read pins
     - ``make check-memory-paths``, bad cases ``check-memory-paths-bad``,
       ``check-memory-paths-bad-bist`` and (from 1.5)
       ``check-memory-paths-bad-split``
     - Passes on the routed lane, worst 8.11 um, one level on every input.
       It failed on the first routed lane of the freeze, where a repair had
       rebuilt two address muxes, and passes since the repairs hold them.
   * - Timing across both levels in every mode, the lanes' own paths
       included
     - ``make flat-timing``, bad case ``flat-timing-bad``
     - Passes in all four modes at SS and FF: +12.5 ps setup at SS,
       +7.3 ps hold at FF, with the port budgets counted from the top's
       own registers as in the top's sign-off run (run record "Flat
       timing")
   * - Static drop of the two levels together, the lane fed at the top's
       landings
     - ``make check-ir-sum`` (bad case ``check-ir-sum-bad``) on the two
       sign-off reports, ``make check-top-drop`` (bad case
       ``check-top-drop-bad``) on the top, and ``scripts/lane_sources.py
       check`` (bad case ``lane-sources-bad``) holding the lane's feeds
       and its abstract's supply pads to the top's layout
     - 0.44% in the lane and 0.73% at the top by sign-off, 1.16% on VDD
       and 0.95% on VSS together. The own check gives the top's 0.727% and
       0.506% too (run record "Top static drop at the landings")
   * - No control output unknown after reset, in four states
     - ``make four-state`` (RTL, and the top around eight routed lane
       netlists), bad case ``four-state-bad``
     - Passes: none unknown in 25,926 cycles of the resets run on either
