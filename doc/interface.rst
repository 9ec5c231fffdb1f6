Rila-PLI interface
==================

Rila-PLI is one posting-list intersection engine. It takes query commands
from the ranking cluster on its north edge, fetches compressed posting lists
from the memory-fetch fabric on its south edge, and returns intersected or
unioned document IDs on the north edge. This page gives every port, format
and register that you see from outside, and the outcome wherever two
requests meet on one resource. The implementation is described in the plan
(:doc:`plan`).

All ports except the register ring and the test pins are synchronous to the
rising edge of ``clk``. Every valid/ready port transfers one item at a rising
edge where both valid and ready are high. Once an output's valid is high, it
stays high with its data unchanged until the item transfers, unless
``rst_n`` falls. Every output is driven from a register, and no input other
than a reset reaches an output in the same cycle. Once a reset has acted,
every output holds a known value, also while its valid is low.

Ports
-----

.. list-table:: Top-level ports of ``rila_pli``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 888.8 ps in the ``func`` and ``mbist`` modes
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, asserted asynchronously
   * - ``qcmd_valid``, ``qcmd_ready``
     - in, out
     - 1, 1
     - north
     - Query command handshake
   * - ``qcmd_data``
     - in
     - 64
     - north
     - Query command (see `Query command`_)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - north
     - Result handshake
   * - ``res_id``
     - out
     - 256
     - north
     - Eight document IDs, ID k in bits ``32k+31:32k``
   * - ``res_mask``
     - out
     - 8
     - north
     - Bit k set when ID k is a result
   * - ``res_slot``
     - out
     - 2
     - north
     - Slot of the query that the beat belongs to
   * - ``res_last``
     - out
     - 1
     - north
     - Last beat of the query
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - south
     - Fill handshake
   * - ``fill_data``
     - in
     - 256
     - south
     - One fill beat (see `Fill beats`_)
   * - ``fill_lane``, ``fill_slot``
     - in
     - 3, 2
     - south
     - Lane and slot that the beat answers
   * - ``fill_kind``
     - in
     - 1
     - south
     - 0 for block words, 1 for skip entries
   * - ``fill_last``
     - in
     - 1
     - south
     - Last beat of one answer
   * - ``breq_valid``, ``breq_ready``
     - out, in
     - 1, 1
     - south
     - Block-request handshake
   * - ``breq_data``
     - out
     - 48
     - south
     - Block request (see `Block request`_)
   * - ``ring_clk``
     - in
     - 1
     - west
     - Register-ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - Ring reset, active low, asserted asynchronously
   * - ``ring_in``, ``ring_out``
     - in, out
     - 16, 16
     - west
     - Register ring words (see `Register ring`_)
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - in
     - 1 each
     - west
     - Static mode pins (see `Modes`_)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     - west
     - Scan chains: 0 to 7 at the top, ``8k+15:8k+8`` in lane k

Modes
-----

The mode pins are static while the engine runs. Change them only while
``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 888.8 ps, ``ring_clk`` 4.0 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 888.8 ps, ``ring_clk`` 4.0 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - both 10.0 ns
   * - ``capture``
     - 1
     - 0
     - 0
     - both 10.0 ns

In ``mbist`` the macros are driven by the BIST controller alone, and
queries must not be sent. Queries run in ``capture`` as in ``func``, at the
test clocks. In ``test_mode`` the top's clock gate is held open and each
reset synchronizer passes its pin, so the reset timing of `Resets`_ holds in
``func`` and ``mbist`` only.

Port budgets
------------

A budget is the delay outside the engine, counted from the mean clock
arrival at the port registers. It applies to inputs and outputs of an
interface alike.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - ``func``, ``mbist``
     - ``shift``, ``capture``
   * - Fill
     - ``fill_*``
     - 400 ps
     - 3.0 ns
   * - Block request
     - ``breq_*``
     - 355 ps
     - 3.0 ns
   * - Query command
     - ``qcmd_*``
     - 320 ps
     - 3.0 ns
   * - Results
     - ``res_*``
     - 445 ps
     - 3.0 ns
   * - Register ring
     - ``ring_in``, ``ring_out``
     - 2.0 ns on ``ring_clk``
     - 3.0 ns
   * - Test
     - ``scan_in``, ``scan_out``, ``scan_en``
     - static
     - 3.0 ns

Query command
-------------

.. list-table:: ``qcmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``slot``
     - Slot that the query occupies
   * - 2
     - ``op``
     - 0 intersection, 1 union
   * - 7:3
     - reserved
     - Write 0
   * - 15:8
     - ``mask``
     - Bit k set when list k of the query is held by lane k
   * - 63:16
     - reserved
     - Write 0

The port holds up to two commands in a buffer. The command at its head
starts when its slot is free and, for a union, when no other union runs.
Until then it waits, the commands behind it wait too, and ``qcmd_ready``
falls once the buffer is full. A slot is free from reset, and again once the
host has accepted the slot's ``res_last`` beat and every lane has finished
with the slot. That is at most 18 cycles after the later of two transfers:
the slot's ``res_last`` beat and the last ``fill_last`` beat that answers a
request of the slot.

The host must send a command for a slot only after it has accepted the
``res_last`` beat of the slot's previous query, because the new query's
lists replace the old ones in the fabric. A union runs until its slot is
free again. A command that is sent then may
still wait in the buffer until the lanes have finished. Mask bits of lanes
that are not built (``LANES`` below 8) are ignored.

Results
-------

Each query returns its results in ascending order, tagged with its slot, and
ends with exactly one beat whose ``res_last`` is set. Beats of different
slots interleave in any order.

* An intersection returns one beat for each common ID, with the ID in bits
  31:0 and ``res_mask`` = 0x01. Its last beat has ``res_mask`` = 0. It ends
  as soon as any of its lists has no ID at or above the current candidate.
* A union returns beats of up to eight IDs. IDs are ascending from bit 0
  upward and from beat to beat, each ID appears once, and ``res_mask`` marks
  the places that hold one. A beat may have an empty mask, and the last beat
  may carry IDs too.
* A query whose mask is empty, after absent lanes are removed, returns one
  beat with ``res_mask`` = 0 and ``res_last`` set.

A union fills whole beats at eight IDs a cycle only when it runs alone on
lists of equal density that interleave evenly, as the plan states.
Intersection matches and union beats share the result port. When the port is
held not ready, matches wait in a queue of four, and a slot whose match
cannot be queued repeats its round until it can. No result is ever lost.

Posting lists
-------------

List k of a query is kept in the fabric as skip entries and blocks. A list
is a strictly ascending sequence of 32-bit IDs, cut into blocks of 128 IDs
(the last block may hold fewer). The IDs of a block are stored as deltas:
the first delta is taken from the last ID of the previous block (from 0 for
the first block), each other delta from the ID before it. All deltas of a
block are packed at one width ``w`` (1 to 32 bits) that holds the largest of
them.

.. list-table:: Skip entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``last``
     - Last ID of the block
   * - 49:32
     - ``offset``
     - Word offset of the block in the list's block area
   * - 55:50
     - ``width``
     - Delta width ``w``, 1 to 32
   * - 63:56
     - ``count``
     - IDs in the block, 1 to 128; 0 ends the list

The skip entries of a list are numbered from 0. The entry after the last
block has ``count`` = 0, and the host pads the list with such entries to a
multiple of 64. A list with no IDs is a single window of end entries.

A block of width ``w`` takes ``w`` words of 128 bits, rounded up to an even
number. Delta j of the block occupies bits ``j*w+w-1:j*w`` of the block's bit
string, and word i holds bits ``128i+127:128i`` of that string. Bits past the
last delta are ignored.

Block request
-------------

A lane asks the fabric for skip entries or for a block with one request.

.. list-table:: ``breq_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``lane``
     - Lane, which is also the list's number in the query
   * - 4:3
     - ``slot``
     - Slot of the query
   * - 5
     - ``kind``
     - 0 block words, 1 skip entries
   * - 7:6
     - reserved
     - 0
   * - 31:8
     - ``offset``
     - First word (blocks) or first entry (skip entries, a multiple of 64)
   * - 39:32
     - ``beats``
     - Beats asked for, 1 to 16
   * - 47:40
     - reserved
     - 0

A skip request always asks for 64 entries (16 beats). A block request asks
for ``ceil(w/2)`` beats. Requests are granted round robin over the lanes.

The fabric must answer each request with exactly ``beats`` beats, in the
order of the words or entries, and with ``fill_last`` set on the last one. It
must answer the requests of one lane for one slot in the order that they
were made. Answers to different lanes or slots may interleave in any order.

A lane can still make a request for a query up to six cycles after that
query's ``res_last`` beat has transferred, until its stop arrives. The
request transfers on ``breq_*`` like any other, the fabric answers it from
whatever lists the slot then holds, and the lane discards the answer without
counting it in ``FILL_DROPS``.

Fill beats
----------

.. list-table:: ``fill_data`` by ``fill_kind``
   :header-rows: 1

   * - Kind
     - Bits 127:0
     - Bits 255:128
   * - 0, block
     - Word 2i of the answer
     - Word 2i+1 of the answer
   * - 1, skip
     - Entries 4i and 4i+1 (63:0, 127:64)
     - Entries 4i+2 and 4i+3

A lane holds four fill beats. A beat for a lane whose buffer is full waits
at the port with ``fill_ready`` low, so the beats behind it wait too. A lane
drains a block beat in two cycles and a skip beat in four.

A request is outstanding from the cycle after ``breq_*`` transfers it
until the cycle in which the fill port takes the ``fill_last`` beat of its
answer. A beat that the port takes for a lane and slot with no request
outstanding in that cycle, or for a lane that is not built, is dropped and
counted in ``FILL_DROPS``. Nothing else changes, whatever command is taken
before or after the beat, and however long the beat waits at the port or in
its lane. A beat taken in the cycle in which the first request of its lane
and slot is transferred is dropped too.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. Each engine forwards what it
does not own one cycle later. A word of 0 is idle. A frame is two words, a
header and then a data word.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - ``start``
     - 1 marks a header
   * - 14
     - ``write``
     - 1 write, 0 read
   * - 13:10
     - ``hop``
     - Engines to pass before the addressed one
   * - 9:8
     - ``status``
     - Written by the engine that answers (below)
   * - 7:0
     - ``address``
     - Register address

An engine whose header arrives with ``status`` = 0 and ``hop`` = 0 owns the
frame. It answers by setting ``status`` and, for a read answered Done,
replacing the data word. An Error passes the data word unchanged. It passes
a frame with ``status`` = 0 and another hop count on with ``hop`` one
lower, and any answered frame unchanged.

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - Not answered
   * - 1
     - Done. A write has been taken, or a read carries its data.
   * - 2
     - Retry. The access has been started, another one is still in
       progress, or the node has just left its reset. Send the same frame
       again.
   * - 3
     - Error. The core is in reset, or the address names no register.

``ID`` lives on ``ring_clk`` and is answered at once. Every other register
lives on ``clk`` and is reached through a request and acknowledge
handshake. A read of such a register answers Retry and starts the access,
and a later read of the same address answers Done with the data. A write
answers Done when the engine takes it. While an access is in progress,
every other core access answers Retry and starts nothing. Once it has
finished, a read of another address or a write starts at once and drops the
data of a finished read, so a repeat of that read answers Retry and starts
it again. While the core is in reset, every access to a core register
answers Error at once, and an access in progress, or read data that waits
for its repeat, is abandoned. A write answered Retry or Error has no effect.

With the clocks of ``func`` and ``mbist``, the handshake takes a fixed
number of cycles, counted from the ``ring_clk`` edge that samples the
header. The core takes a read in the third or fourth ``clk`` cycle after
that edge and returns the register as it stands in that cycle. A repeat
sampled four or more ``ring_clk`` cycles after the Retry answers Done, and
the read has finished six ``ring_clk`` cycles after it. The core takes a
write in the seventh or eighth ``clk`` cycle after the edge that answers it
Done, and the write has finished seven ``ring_clk`` cycles after it.

.. list-table:: Registers, 16 bits each
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0x504C
   * - 0x01
     - ``CONTROL``
     - write, reads 0
     - bit 0: write 1 to start the BIST (``mbist`` mode only); bit 1: write 1
       to clear ``FILL_DROPS``
   * - 0x02
     - ``STATUS``
     - read
     - bit 0 BIST running, bit 1 BIST done, bit 2 any BIST fail, bits 7:4
       slots busy, bit 8 union running
   * - 0x03
     - ``BIST_FAIL0``
     - read
     - fail bits 15:0
   * - 0x04
     - ``BIST_FAIL1``
     - read
     - bits 7:0 fail bits 23:16, bit 15 BIST done
   * - 0x05
     - ``FILL_DROPS``
     - read
     - dropped fill beats, saturating at 0xFFFF
   * - 0x06
     - ``LANES``
     - read
     - number of lanes built
   * - 0x07
     - ``QUERIES_DONE``
     - read
     - ``res_last`` beats accepted by the host since ``rst_n`` was last
       released, from 0, wrapping from 0xFFFF to 0 (added in release 1.1)

Fail bit ``3k+m`` belongs to lane k, macro m: 0 the skip table, 1 the low
half of the block buffer, 2 its high half. A write to a read-only register
is answered like any write and changes nothing.

An address of 0x08 to 0xFF names no register. A read or write of such an
address answers Error at once, whether the core is in reset or not. It
starts no access and leaves one in progress alone, a read's data word
passes unchanged, and a write has no effect. Such an Error is final, and
the host must not repeat the frame (changed in release 1.3, before which
such a read returned 0 with Done and a write was taken and ignored).

Memory BIST
-----------

With ``mbist_en`` high, a write of 1 to ``CONTROL`` bit 0 starts the test of
all 24 macros in parallel. ``STATUS`` bit 0 rises at the eighth or ninth
``clk`` edge after the ``ring_clk`` edge that answers the write Done. The
test runs March C- (10N) and a checkerboard pass (2N) over addresses 0 to
255, one operation a cycle, 3,072 operations in all. The 128-word buffers
skip every operation whose address bit 7 is set. The test ends 3,088 cycles
after ``STATUS`` bit 0 rose, 16 cycles after its last operation, when bit 0
falls and ``STATUS`` bit 1 and ``BIST_FAIL1`` bit 15 rise. The fail bits are
then final until the next start or ``rst_n``. A start while the test runs
is ignored. A start after it has ended begins a new run, which clears the
done bit and the fail bits.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What goes on
   * - ``rst_n``
     - 24 cycles of ``clk`` (covers 5 cycles of ``ring_clk`` at 4 ns)
     - Every register on ``clk``: slots, lanes, queues, BIST, the core side of
       the ring handshake
     - The ring node, which answers core registers with Error
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - The ring node and its side of the handshake
     - Every query, fill and request in progress, and a BIST run

From the edge after ``rst_n`` falls until three edges after it rises, every
ready and valid output of the core is low, so no port transfers while the
logic behind it is in reset. The first command, fill or result handshake can
happen in the fourth cycle after ``rst_n`` rises. While ``ring_rst_n`` is
low, ``ring_out`` is idle and arriving frames are lost. The ring node leaves
reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
so the first header that it takes is the one sampled at the third edge. The
headers sampled at the third and fourth edges answer Retry for an address of
0x01 to 0x07 and start no access, whatever the state of the core, because
the node's synchronizer of the core's state has not settled yet. A write
answered Done takes effect even if ``ring_rst_n`` falls after the next
``ring_clk`` edge, at which the node takes the data word and the next engine
takes the answer. If ``ring_rst_n`` falls before that edge, the write has
no effect. Both resets may overlap in any way.

The ring node sees the core's reset through a synchronizer. A core-register
access whose header arrives from the fourth ``ring_clk`` edge after ``rst_n``
falls until ``rst_n`` rises answers Error, apart from the two Retry answers
after a ring reset. Up to eight ``ring_clk`` cycles after ``rst_n`` rises, a
core-register access may still answer Error, and the host then repeats it.
An Error for an address of 0x08 to 0xFF is final, and the host must not
repeat it (added in release 1.3).

The fabric must drop, without the fill port, every request and answer from
before a reset of ``rst_n``, and confirm this before it releases ``rst_n``.

Order where requests meet
-------------------------

Wherever two requests can meet on one resource, the outcome is fixed as
below. Where the table says that an order is free, the host and the fabric
must not depend on it.

.. list-table::
   :header-rows: 1

   * - Where
     - What meets
     - Outcome
   * - Command port
     - A command for a busy slot, or a union while a union runs
     - The command waits in the port's buffer, and the commands behind it
       wait too, until the slot is free
   * - Fabric lists
     - A new query's lists against the running query in the same slot
     - The host may replace a slot's lists only after it has accepted that
       slot's ``res_last``, and sends the command after that
   * - Block-request port
     - Requests of several lanes waiting in one cycle
     - Granted one at a time, in ascending lane order. The first is the
       lowest waiting lane above the lane served last, and the order wraps
       from lane 7 to lane 0. A lane has at most one request waiting.
   * - Fill port
     - A beat with no request outstanding for its lane and slot in the
       cycle that the port takes it
     - Dropped and counted in ``FILL_DROPS``, as above, and never seen by
       a query that the slot starts later
   * - Fill port
     - A beat that answers a request of a slot that has since been
       stopped (the rest of an answer, or the answer to a late request)
     - Discarded without a count in ``FILL_DROPS``. The beat with
       ``fill_last`` still ends its answer, and the slot is freed only
       after the last such answer has arrived.
   * - Skip table (single port)
     - A fill write against a skip-search read in one cycle
     - The write goes first, and the read waits a cycle
   * - Block buffer (two ports)
     - A write and a read in one cycle
     - Both happen. The decoder reads only words written in an earlier
       cycle, and a fill never writes a word that is still to be decoded
   * - Lanes to top
     - Heads, stream IDs and fill credits of eight lanes
     - Each lane has its own wires, so nothing meets there
   * - Result port
     - Union beats, intersection beats and the last beat of an empty-mask
       query, waiting in one cycle
     - Granted one beat at a time, to the three sources in turn. A source
       that waits is served before any other source is served a second
       time. The order of beats between slots is free.
   * - Slot release
     - A new command against the old query's last requests
     - A slot is freed only after every lane has been told to stop and
       reports no request outstanding
   * - ``FILL_DROPS``
     - A clear (``CONTROL`` bit 1) and beats dropped around it
     - With the clocks of ``func`` and ``mbist``, the count is cleared at
       the eighth or ninth ``clk`` edge after the ``ring_clk`` edge that
       answers the write Done. A beat dropped three or more edges before
       that edge is cleared with it, and every later one is counted. A beat
       for a lane that is not built is dropped at the edge at which the port
       takes it. Any other stray beat is dropped when it reaches the head of
       its lane's buffer, after the beats ahead of it.
   * - Core registers
     - A ring read and a change of the register that it reads
     - The read returns the register as it stood in the cycle in which the
       core took the access, which a frame answered Retry started. A change
       after that cycle shows only at the next access, however long the
       host waits before it repeats the frame.
   * - ``QUERIES_DONE``
     - A ring read and a ``res_last`` beat accepted in the cycle in which
       the core takes the read
     - The read returns the count without that beat, which shows only at
       the next read (added in release 1.1)
   * - ``CONTROL`` bit 0
     - A BIST start while queries run
     - In ``func`` the start is ignored. The queries go on, and ``STATUS``
       shows no BIST. In ``mbist`` no query may run (see `Modes`_).
   * - ``CONTROL`` bit 0
     - A BIST start while the BIST runs
     - Ignored, and the run goes on
   * - Register ring
     - A ring access during a core reset
     - Answered Error at once
