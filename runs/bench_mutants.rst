Bench, mutants and coverage
===========================

These runs judge the testbench itself. The figures under "Now" are from
``signoff run signoff/rila_pli.toml --only design,bench,coverage,mutants -j 4``
and ``signoff run signoff/pli_lane.toml --only design,bench,mutants -j 4`` on
the bench of this record, with the RTL at the freeze. The first and previous
figures are from the test command ``make ci`` at commit 51de72d and, for
coverage, from ``signoff run signoff/rila_pli.toml --only bench,coverage`` on
the bench of nine runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - First run
     - Previous
     - Now
   * - Top mutants caught, all modules
     - 26 of 30
     - 23 of 30
     - 27 of 30
     - 27 of 30
   * - Top mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20
     - 16 of 20
   * - Lane mutants caught, all modules
     - 26 of 30
     - 25 of 30
     - 26 of 30
     - 26 of 30 (3 more proved equivalent)
   * - Lane mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20 (2 more proved equivalent)
   * - Lines covered, top
     - 90% (from RTL freeze)
     -
     - 99.3% (1,341 of 1,350)
     - 99.3% (1,341 of 1,350)
   * - Branches covered, top
     - 90% (from RTL freeze)
     -
     - 98.8% (504 of 510)
     - 98.8% (504 of 510)
   * - Bench, ten runs in the sign-off build
     - 40 s
     -
     - 6.0 s
     - 5.2 s

The first top run left eleven survivors. Six were caught by better tests: a
fill port may hold ready low only behind a lane that has taken its credit
of beats, a candidate equal to the last ID of a skipped block is tested in
every lane, a held result port must still show valid after 300 cycles, the
interleaved union runs in every slot at the full rate, and two BIST
mutants (the data background's polarity and its even-address pattern) are
caught by a bridging fault that ties one bit of a skip-table word to the bit
below it, which only a checkerboard of the right phase shows (run
``mbist_bridge``). Two assertions in the RTL check the candidate loop's
latency (``loop_eight`` and ``head_answers``).

Survivors
---------

The last whole runs left six survivors in the lane and seven at the top.
None of them is caught by the checks added with this record, and none
changes a result or a figure that the interface specifies. Each was read in the
RTL, and each was then run through all ten runs with a copy of the bench
that folds every output of the engine into a hash each cycle (kept in the
build folder, not in the project). Where the hash matches the unmutated
run in every run, the outputs were equal in every cycle of the bench.

Seven mutants change no output at all. Six make the engine slower, or
change only when a request or result leaves, with the same results. The
interface gives rates only for a union of even lists, for the rounds of
matching intersections and for the BIST, and bounds neither a skip, a
search nor the length of an intersection. Those three figures are equal
with each of the six mutants put in (``union_ids_per_kcycle`` 8,000,
``rounds_per_kcycle`` 500, ``bist_cycles`` 3,171), so by the rule for
slower mutants they count as equivalent. That leaves a weakness, listed
at the end.

.. list-table:: Lane survivors (``signoff/pli_lane.toml``, the mutated lane in all eight lanes of the top bench)
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why it is not caught
   * - 6 (all)
     - ``pli_sram_sp256x64.sv:44``, ``u_skip_table.read_q`` stuck at 1, so
       the capture register loads the macro's output at every edge
     - Changes no output. The walker samples the table's data only when
       ``read2_valid`` marks a read two cycles back, and the lane BIST only
       with ``skip_check_q[1]``. In those cycles both designs hold the word
       of that read, because the macro model's output changes only at an
       edge with ``ce_in`` high and is captured at the next edge. Only power
       changes, and the specification gives no power figure. Hash equal in
       all ten runs.
   * - 19 (all)
     - ``pli_lane_walker.sv:137``, ``fetch_pending[2]`` stuck at 0 in
       ``fetch_want``, so slot 2 repeats its fetch read every cycle until
       ``next_ready`` is set
     - Same results, other timing. Every repeated read returns the same
       entry at the same index, and a return whose index no longer equals
       ``entry_req`` is ignored, so the same blocks are requested in the
       same order. The extra reads take turns of the table port from the
       other slots, so requests may leave a few cycles later. Hash differs
       in ``workload`` (10,848 cycles against 10,812) and ``resets``
       (25,639 against 25,926), with every figure unchanged.
   * - 20 (all)
     - ``pli_lane_head.sv:330``, bit 0 of ``queue_mask[0]`` after the pop
       stuck at 1
     - Changes no output. A decoded group's mask bit k is set when
       ``job_done + k < job_count``, and ``job_done`` is a multiple of 4
       below ``job_count`` at every extract, so bit 0 of every group that
       enters the queue is 1. An entry is popped only while the queue holds
       it. Hash equal in all ten runs.
   * - 21 (all)
     - ``pli_lane_decoder.sv:153``, ``high_needed & high_filled`` stuck at
       1 in ``u_buf_hi.func_re``, so the high half is read in every
       ``J_FETCH`` cycle
     - Changes no output. ``J_FETCH`` leaves for ``J_WAIT`` only in the
       cycle of the read of the needed word, and ``J_RUN`` then uses the
       capture of that read. When ``J_FETCH`` gives up for another slot,
       the next job reads its words in ``J_READ0`` and ``J_READ1`` before
       it extracts, and ``low_word`` loads only in ``J_LOW`` and at a word
       crossing. Only power changes. Hash equal in all ten runs.
   * - 94 (control)
     - ``pli_lane_head.sv:381``, ``lane_cand_valid && cand_open`` stuck at
       0 for slot 3, so ``target_id[3]`` and ``target_match[3]`` stay 0
       from the slot's start
     - Same results, slower. The target steers only the walker's skip
       (``entry_reaches``) and the stale test of the group register
       (``next_stale``). With a target of 0 every entry reaches, so slot 3
       decodes every block instead of searching, and a group below the
       candidate goes through the window instead of being dropped. Heads
       and matches come from the compare stage against the candidate
       itself. ``random_1`` takes 94,289 cycles against 50,807 and
       ``review`` 49,526 against 45,297, with every result checked.
   * - 96 (control)
     - ``pli_lane_head.sv:381``, the whole condition stuck at 0 for
       ``target_id[2]`` (``target_match[2]`` still loads)
     - Same results, slower, as mutant 94 for slot 2. ``random_1`` takes
       80,740 cycles and ``review`` 48,940.

.. list-table:: Top survivors (``signoff/rila_pli.toml``)
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why it is not caught
   * - 6 (all)
     - ``pli_lane_head.sv:292`` in lane 6, ``lane_cand_slot[1]`` stuck at 0
       in ``window_busy``, so a window of slot 2 or 3 may load while the
       slot's token is in ``lane_cand``, and loads of slots 0 and 1 wait
       while tokens of slots 2 and 3 pass
     - Changes no output. A window loads only when it is empty, so the
       token compares against an empty window and the group register. In
       the compare stage, if the group holds an ID at or above the
       candidate, ``take_next`` writes the same group with the same hit
       mask as the unmutated design does a cycle later. The decoder cannot
       deliver the slot's next group before then, because it extracts only
       into an empty register. Otherwise the compare writes an empty mask,
       and the unmutated design drops the same group as stale, since the
       target is that candidate. A delayed load of slot 0 or 1 meets the
       next token in the group register, which the compare also tests.
       Hash equal in all ten runs.
   * - 20 (all)
     - ``pli_merge_credit.sv:16`` in lane 6, ``idle`` stuck at 1, so the
       merge network's ``busy`` ignores lane 6's credits on their way back
     - Changes no output. The gate's enable also holds ``union_running``,
       which stays up until the union's slot is released. Release comes at
       least eight cycles after the arbiter takes the last beat (stop
       request, stop sent, ``STOP_GUARD`` of six), while lane 6 then has at
       most ``STRM_CREDITS`` (5) credits pending, returned one a cycle. The
       gate therefore never closes with a credit of lane 6 pending. Hash
       equal in all ten runs.
   * - 28 (all)
     - ``pli_lane_decoder.sv:297`` in lane 3, ``slot_active[3]`` stuck at 1
       in ``group_valid``, so a group of slot 3 still in the decoder's two
       stages when the slot stops reaches the head's group register
     - Changes no output. No token or stream reads a stopped slot's window
       or group (``cand_open`` and ``stream_slots`` need ``slot_active``),
       ``blk_done`` counts only in ``W_DECODE``, and the slot's next start
       clears ``next_mask`` and ``window_mask``. That start comes only
       after release, long after the two groups at most in flight have
       landed. Hash equal in all ten runs.
   * - 92 (control)
     - ``pli_lane_decoder.sv:163`` in lane 5, the reset of ``job_state``,
       ``job_slot`` and ``job_pointer`` lost
     - Same results, other timing at most. In reset the walker holds every
       slot inactive, so the branch that drops the job of a stopped slot
       moves ``job_state`` to ``J_IDLE`` within a cycle, and no job starts
       until a slot decodes. Only ``job_pointer`` and ``job_slot`` keep
       their old values, which choose which ready slot is served first,
       and every job loads its own datapath when it is picked. The order
       of results between slots is free. Hash equal in all ten runs,
       ``resets`` and ``reset_sweep`` included.
   * - 94 (control)
     - ``pli_lane_walker.sv:355`` in lane 0, slot 2, ``search_first``
       after the entry test stuck at 0, so a search starts at the middle of
       the window instead of at the next entry
     - Same results, other timing. Entries ascend and end entries count
       as reaching, so both probe orders end on the same first entry that
       reaches the target. ``random_2`` ends in 52,834 cycles against
       52,947 with 906 block requests against 903 (earlier prefetches),
       every result checked.
   * - 96 (control)
     - ``pli_lane_walker.sv:379`` in lane 3, slot 0, ``state[s] ==
       W_SEARCH`` stuck at 0 for ``search_first``, so a search probes one
       entry after another
     - Same results, slower, by the same argument, at most 63 probes
       instead of seven. Hash equal in all ten runs, because no run needs
       a search of more than one probe in lane 3, slot 0.
   * - 103 (control)
     - ``pli_lane_fill.sv:89`` in lane 6, ``discard`` stuck at 0 in
       ``write``, so a beat discarded for a stopped slot also writes its
       first word or entry
     - Changes no output. The write lands in the stopped slot's own
       quarter of the buffer or table, at that slot's fill pointer, and
       ``skip_loaded`` reaches only that slot's idle walker. The slot starts
       again only after release, and ``slot_start`` resets ``fill_word``
       and ``skip_entry``. The decoder then reads only words that the new
       query's fills have written, and the walker reads a window only after
       all its entries have arrived. Lane 6 sends a late request in
       ``random_2``, and the hash is equal in all ten runs.

Checks added with this record
-----------------------------

The section "Order where requests meet" of the interface now gives an
outcome for every place where requests meet, and the ``review`` run checks
each outcome that was added:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Check in ``review``
     - Probe that makes it fail
   * - Requests of several lanes in one cycle leave in ascending lane
       order from the lane above the one served last
     - ``review_request_order``: four queries on idle lanes with four
       masks, whose window requests must leave in that order
     - ``request_order``
   * - The result port serves union beats, matches and empty-mask beats
       in turn
     - ``review_result_order``: the port is held while a union, two
       matching intersections and an empty-mask query wait, and once it
       opens no source may follow itself, and the empty-mask beat must be
       among the first three granted
     - ``result_source_turns``, ``result_empty_turn``
   * - A BIST start in ``func`` while queries run is ignored
     - ``review_result_order``: ``STATUS`` while the four slots are busy
       and after they end
     - ``bist_start_in_func``
   * - A clear of ``FILL_DROPS`` wins over a drop in the same cycle, and
       later drops count
     - ``review_register_meets``: 400 stray beats are dropped one a cycle
       in lane 7 while ``FILL_DROPS`` is cleared, and the final count
       must lie between the beats taken after the read that followed the
       clear and those taken after the clear was sent
     - ``drops_clear_missed``
   * - A read returns the register of the cycle in which its access
       started
     - ``review_register_meets``: the read pauses 80 cycles after each
       Retry, and its value plus the beats taken after the access must not
       exceed the final count
     - ``read_at_done``
   * - A beat for a stopped slot with requests outstanding is discarded
       without a count
     - ``review_slot_reuse``: ``FILL_DROPS`` must be 0 after the held
       answers of slot 2 arrive behind its stop
     - ``stopped_slot_counted``

``make probes`` caught all 25 probes, the seven above included. Whether a
beat dropped in the very cycle of the clear is cleared or counted cannot be
told from the ring, because the host does not see that cycle. The check
therefore judges what the host sees: beats dropped well before the clear
are gone, and beats dropped after it are counted.

Runs
----

Both sign-off runs passed every group that they ran, and the mutants kept
the same survivors as before:

.. code-block:: text

   rila_pli  PASS  design       14 of 14 items passed, 20 s
             PASS  bench        14 of 14 items passed, 105 s
             PASS  coverage     3 of 3 items passed, 111 s
             PASS  mutants      2 of 2 items passed, 810 s
   pli_lane  PASS  design       14 of 14 items passed, 14 s
             PASS  bench        13 of 13 items passed, 76 s
             PASS  mutants      2 of 2 items passed, 254 s

``signoff run ... --only gatesim`` at each level then repeated the ten runs
on the synthesized and the final netlists, from three random starts and from
all ones. Both passed 20 of 20 items (199 s at the top, 304 s for the
lane), and each of the 80 runs of each level ended in BENCH PASS, with the
progress lines of the new checks in the ``review`` runs.

The ten runs took 5.2 s together in the sign-off build (the simulator's
wall times in the bench logs), against 6.0 s in the last whole run. Only
``review`` grew, from 45,297 to 52,627 cycles. ``make sim`` passed all ten
runs in the four-state simulator as well.

What remains
------------

* The bench bounds neither the cycles of a skip or search nor the length
  of an intersection, because the interface gives no such bound. With
  slot 3 of every lane never skipping (lane mutant 94), ``random_1`` runs
  86% longer and still passes. Such a bound would have to be set in the specification
  first.
* No run needs a search of more than one probe in lane 3, slot 0 (top
  mutant 96 leaves every output equal).
* The tie between a clear and a drop in one cycle is not observable from
  outside, as above.

Coverage leaves out the decoder's default case, the reset synchronizer's
``test_mode`` path, two ring-node branches (``!settled_s`` and the retry of
a busy node), ``FILL_DROPS`` saturation, and a final match at an
intersection's end with the match queue full.
