Rila-PLI design review
======================

The plan in :doc:`plan` was reviewed before design work, against the
statement of work alone, by working concrete cases through it and
recomputing its budgets. Only faults that could be shown with a failing case
were kept. Rows 1 to 12 are the findings on the first plan. Rows 13 to 17
come from a second reading of the revised plan, and row 18 from counting the
top's flops for the flop budget. Rows 19 and 20 record what synthesis of
the RTL changed, rows 21 to 25 come from the review of the plan of
release 1.2, rows 26 to 29 from that of release 1.3, rows 30 to 34 from
release 1.4, and rows 35 to 43 from the report of a failing input and the
layout and sign-off of release 1.5. The fix of each
row is in the plan or in the record of its release, and no requirement was
eased.

The column "Covered by" names the test or run that shows the fix. A bench
run is one of the ten runs of the testbench (workload, mbist,
mbist_buffer, mbist_skip, mbist_bridge, random_1, random_2, resets,
reset_sweep and review) or ``make lanes6``, which builds the engine with
six lanes. The first nine runs passed on the committed RTL in the simulator
(``make sim``) and in the parity build that sign-off uses (``make
parity``), and ``make lanes6`` passed in the simulator. All ten passed in
the parity build of the top's sign-off run with mutants, and on both
levels' netlists from random starts in both whole sign-off runs of the
clean-checkout ``make signoff`` at commit 74422aa (run record
"Clean-checkout sign-off"), which is the run that covers every row below
unless the row names another. The column "State" says which part of a row
rests on a run that has not been made. The figures are kept in the run
records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 20 13

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - A union of lane 0 (IDs 3 and 7) and lane 1 (IDs 1 to 1,000) ended when
       lane 0 ran out, and 991 IDs were lost. Waiting for every lane instead
       stalled the leaf merge unit, which could not pass ID 8 without knowing
       that lane 0 held nothing smaller.
     - High
     - Each stream ends with an end item that sorts above every ID, and lanes
       outside the mask or not built read as ended. A union ends when the end
       item leaves the root, an intersection at its first exhausted lane, and
       a query with an empty mask returns one ``res_last`` beat.
     - review: very unequal unions, masks that leave lanes out, empty masks.
       ``make lanes6``: masks that name absent lanes 6 and 7.
     - Passed
   * - 2
     - Slot 2 ended while lane 1 still had six beats of a prefetch in flight.
       The next query in slot 2 took those beats, tagged lane 1 and slot 2, as
       its own list.
     - High
     - Lanes count unanswered requests for each slot, and a slot is released
       only when every count is zero. A beat with no request outstanding is
       dropped and counted. The fabric answers one lane's requests for one
       slot in order.
     - review: slot reuse with requests in flight, and 12 stray beats
       counted in ``FILL_DROPS``. random_1, random_2: no drop in random
       traffic.
     - Passed
   * - 3
     - A union needs a result beat every cycle, and three intersections that
       match every round need three more in eight cycles, 11 beats against
       8. The loop had no stall, so matches were lost once the result buffer
       was full.
     - Medium
     - A slot repeats its round while its match cannot be queued, and the
       union rate is stated for a union alone.
     - review: one union and three matching intersections with
       ``res_ready`` low in bursts. random_1, random_2.
     - Passed
   * - 4
     - One list of 8,000 IDs and seven of 1,000 gave 1.9 IDs a cycle. Blocks
       wider than 16 bits left no room to prefetch, which gave 7.3 IDs a
       cycle with an immediate fabric and 4.3 with 100 cycles of latency. A
       lane with a full buffer also held up the fills of every other lane.
     - Medium
     - Each slot's buffer is circular, and the next block is requested as
       soon as its words are free. The rate of eight IDs a cycle is stated and
       measured for even, interleaved lists of width 16 or less, and the rate
       on random lists is printed. A full lane still holds up the fill port,
       a cost that the plan states (row 16).
     - workload: ``union_ids_per_kcycle`` 8,000 and
       ``union_random_ids_per_kcycle`` 1,193. review: a union and an
       intersection at width 32.
     - Passed
   * - 5
     - A separate head register, or a register in a channel, made the
       candidate loop nine cycles long, and four slots then completed a round
       every 2.25 cycles (444 per 1,000).
     - Medium
     - The loop is listed register by register, the head register is the
       lane's output port register, and the wires carry repeaters only.
     - workload: ``rounds_per_kcycle`` 500. In every run, ``loop_eight``
       in ``pli_seq`` (a token returns to its slot after exactly eight
       registers) and ``head_answers`` in ``pli_cand_tree`` (every lane in
       the mask answers four cycles after the candidate). Top placement: no
       register on the lane wires.
     - Passed. The top meets every setup path in func at SS, the loop's
       wires included, by +15.1 ps in its sign-off run, and flat timing
       across both levels passes every mode by +12.5 ps at SS (run records
       "Clean-checkout sign-off" and "Flat timing").
   * - 6
     - With ``rst_n`` held low, a ring read of BIST status waited for an
       acknowledge forever and stalled the frames of the engines behind it. A
       short ``rst_n`` pulse that cleared the acknowledge before ``ring_clk``
       sampled it repeated the request, which gave a second BIST start or
       stale data.
     - High
     - The core reset is synchronized into ``ring_clk``, and the node answers
       core registers with Error while it is asserted. Either reset clears
       both ends of the handshake, and each minimum reset length covers a
       handshake in flight.
     - review: ring accesses with ``rst_n`` held low. reset_sweep: an
       ``rst_n`` pulse of minimum length at each cycle of a ring write and a
       ring read. resets: both resets at their minimum, and each alone in
       mid-traffic.
     - Passed
   * - 7
     - One 256-address March C- drives all 24 macros, but the buffer halves
       decode seven address bits. In up(r0, w1), address 0 sets word 0 to
       ones and address 128 then reads it expecting zeros, so all 16 good
       buffer halves fail.
     - High
     - The buffer halves ignore every BIST operation whose address bit 7 is
       set.
     - mbist on good memories (``bist_cycles`` 3,171). mbist_buffer and
       mbist_skip, each with a stuck bit planted in one macro's model.
       mbist_bridge, with a bridge between two bits of one skip-table word,
       which only the checkerboard finds.
     - Passed. mbist_bridge has run in the parity build only.
   * - 8
     - At ``LANES`` = 6 the merge units fed by lanes 6 and 7 waited forever,
       and ``scan_out[71:56]`` had no driver.
     - Medium
     - Absent lanes read as ended, and their scan outputs are driven to 0.
     - ``make lanes6``: a union and intersections whose masks name lanes 6
       and 7, and a fill beat for lane 6 dropped and counted.
     - Passed. No run checks the absent lanes' ``scan_out`` bits.
   * - 9
     - At 22,000 cells with 5,600 scan flops of 0.3645 um2, other cells at
       0.07 um2 and 1,264 um2 of macros, a lane needed 4,453 um2, which is
       61% of the planned 52 x 140 um. The strip also summed to 530 um, not
       516.
     - High
     - The lane's outline is set from its placed cells at 54% and from
       the strip's ratio: 58.914 x 159.30 um at the RTL freeze. The spine
       is 40 um wide, and the strip follows from the lane at 586.71 x
       163.08 um.
     - Lane floorplan check on the placed lane: 54.0%. Top floorplan check
       on the final top: strip ratio 3.60, channels 8 um (``make signoff``
       steps on the layouts of the run record "Lane sign-off pass").
     - Met. With the clock tree and repair the lane's cells fill 56.0% of
       the core, as sign-off counts it (run record "Lane sign-off
       pass").
   * - 10
     - The top planned 5,600 flops in eight chains of 700, but keeping the
       ``ring_clk`` flops apart took a chain of about 100 and left 786 a
       chain for the rest. The lanes had no margin either.
     - High
     - A lockup latch lets a top chain pass from ``ring_clk`` to ``clk``
       flops. The top is held to 5,600 flops with its buffers sized to their
       credit loops, and the lanes are planned at 5,200.
     - Top synthesis after the flop cuts: 5,421 flops. Lane synthesis after
       the throughput fix: 4,639 flops. ``make scan-shift-lane``: eight
       chains of 579 and 580. ``make scan-shift-top``: top chains of 677
       and 678 with the 70 ``ring_clk`` flops and one ``DLLx1`` lockup
       latch leading chain 0, all 72 chains shifting (run record "Top scan
       chains").
     - Met. All 72 chains shift on the final netlists (``make
       scan-shift-top``), and the latch is timed with the top's clock
       trees in the shift mode of the top's sign-off run. The ring clock's
       tree is delayed to the core's insertion for that (run record "Top
       route").
   * - 11
     - With the top's M8 straps 40 um apart over a lane, the middle of a lane
       M5 strap that feeds a 4 mW macro sat 13.6 mV (1.9%) low. The lane's
       own analysis, fed along the whole strap, never saw it.
     - Medium
     - The top lands on the lane straps at a pitch of 20 um or less (about
       0.5% in the same case), and the lane's analysis is fed only at the
       landing points.
     - IR drop in the sign-off runs of the lane and the top, and ``make
       check-ir-sum``. Top floorplan check: landings at most 10.8 um apart
       on the final top.
     - Met: 0.44% in the lane fed at the top's landings every 5.4 um over
       the macro column, 0.727% at the top with the lane's supply pins as
       pads at the same landings, 1.16% together (run records "Top static
       drop at the landings" and "Clean-checkout sign-off").
   * - 12
     - A 24 x 140 um spine held about 4,600 flops and 4,400 other cells at 59%
       before the clock tree and repair, which add 8 to 24% on ASAP7, where
       the lanes' wires and about 650 port pins converge.
     - Medium
     - The spine is 40 um wide, 43% full at 5,600 flops before the tree.
     - Top placement: use of the spine and the areas beside it, congestion
       at routing.
     - Met. The top routes with no overflow and no router violation, once
       the landings away from the lanes' macro columns are thinned to
       every other M8 strap (run record "Top route").
   * - 13
     - A lane that had started a request for a slot sent it after the
       sequencer had released the slot, and the answer reached the next
       query in that slot.
     - High
     - The sequencer sends a stop to every lane and releases the slot only
       when every lane reports it quiet. A lane does so no earlier than six
       cycles after the stop.
     - review: a query that ends with requests of its slot in flight, the
       run failing if none was. random_1, random_2: late requests answered
       and dropped.
     - Passed. No run moves the query's end through each cycle of a
       request.
   * - 14
     - Nothing told a lane where its list ended, and a list of more than 64
       blocks did not fit the slot's 64 skip entries.
     - High
     - An entry with ``count`` = 0 ends the list, and the host pads each list
       to a multiple of 64 entries. ``fill_last`` ends one answer, not the
       list. The lane refills its 64-entry window and keeps the last ID of
       the previous block as the base.
     - review: empty lists, lists of more than 64 blocks. random_1,
       random_2, each failing if no list of more than 64 blocks was used.
     - Passed
   * - 15
     - While a command waited for a busy slot, the host could place the next
       query's lists while the running query still read the old ones.
     - High
     - The host replaces a slot's lists only after it has accepted that
       slot's ``res_last``, and the slot is released only after that. The
       engine cannot detect a host that breaks this rule.
     - random_1, random_2, whose host model follows the rule and whose
       results are compared with the reference model
     - Passed
   * - 16
     - The planned top buffers, a queue of fill beats for each lane among
       them, did not fit eight chains of 700 flops.
     - High
     - The lanes' four-beat input buffers are the only per-lane fill queues,
       the merge banks are sized to their credit loops, and the plan gives a
       flop budget by unit.
     - Top synthesis after the flop cuts: flops by unit. ``make
       scan-shift-top``: chains of 677 and 678 (run record "Top scan
       chains").
     - Met
   * - 17
     - While the engine was in reset, the fabric could not drain old answers
       through the fill port, whose ready is low, and delivered them after
       the reset as answers to new requests.
     - High
     - The fabric discards internally every request and answer from before
       the reset, and confirms this before it releases ``rst_n``. The engine
       only counts such a beat when no request for its lane and slot is
       outstanding.
     - resets, whose fabric model follows the rule, with one stray beat
       after each core reset counted
     - Passed
   * - 18
     - Counted from their widths, the top's units came to about 5,940 flops
       with eight 33-bit request copies in the arbiter and 64-bit command
       entries, over the 5,600 that eight chains of 700 hold.
     - High
     - The lanes hold their request data until the credit returns, so the
       arbiter keeps a pending bit a lane, and the command buffer stores
       only the 11 bits in use. The budget was then 5,579, which left 21
       flops. Row 19 gives the outcome.
     - Top synthesis after the flop cuts: request arbiter 103 flops,
       command buffer 25. The stitched top: 5,417 scan flops in chains of
       677 and 678 (run record "Top scan chains").
     - Met
   * - 19
     - The first synthesis of the top counted 6,928 flops, over the 5,600
       that eight chains of 700 hold.
     - High
     - The fill port keeps one beat register that drives the lanes, with a
       registered ``fill_ready`` computed a cycle ahead from the lane
       credits, in place of the port skid and the trunk register. The
       request skid stores 38 bits. The merge network keeps heads per bank
       with shared tail queues (3,385 flops).
     - Top synthesis after the flop cuts: 5,421 flops, 179 under 5,600.
       Every bench run on the new fill path. Top placement: the beat
       register reaching the end lanes' fill inputs within 577.7 ps.
       ``make scan-shift-top``.
     - Met. The routed top meets every setup path, these included, by
       +8.5 ps at SS after its ECO (run record "Top route").
   * - 20
     - A single result register in place of the result skid made
       ``res_ready`` reach back through the merge network's ready chain, and
       a synthesis trial of the top missed by 212.7 ps.
     - High
     - The result port keeps its two-entry skid (534 flops), so
       ``res_ready`` ends at a register. The merge root judges space from
       its own registers, so its ``out_ready`` reaches no unit upstream.
     - Top synthesis after the flop cuts. Top placement and sign-off
       timing.
     - Met. Synthesis with ideal clocks missed by 18.1 ps into the skid
       and 29.8 ps inside the merge network, and the routed top meets setup
       by +8.5 ps at SS after its ECO (run record "Top route"). Sign-off's
       own slack is in the run record "Top sign-off".
   * - 21
     - Release 1.2's plan adds spare flops outside every chain and cells of
       no known origin, which the scan shift, the floorplan's scan-chain
       item and the cell breakdown reject. An exemption by name alone could
       also hide a working flop left off the chains.
     - Medium
     - The three checks take ``--spares 'spare_*'``. A matching cell is
       exempt only where every input comes from a spare tie and no output
       reaches a working cell, and the exempt cells are counted and
       printed. The breakdown gains spare and spare-tie classes.
     - ``make spares-checks-bad`` (a non-spare flop off the chains, a
       spare-named flop on the clock, a cell of no class). The 1.2 scan
       shift and floorplan checks in ``make signoff``.
     - Met in the development tree (record "Spare cells"). The
       clean-checkout run is in the README.
   * - 22
     - ``scan_en`` switches between shift and capture, but 1.0 and 1.1 hold
       it by case analysis in both, so its port has no buffer (sign-off's
       ``electrical`` wants one at a port that switches) and the lane views
       have no ``scan_en`` arc, so the top's capture timing stops at the
       lane pins. Timed, 1.0's lane misses hold at its SE pins by 14.2 ps.
     - High
     - A port buffer at both levels, constraints of 1.2 that time
       ``scan_en`` in capture, a repair of the ``scan_en`` tree alone, and
       views and a hand-off written with ``scan_en`` timed. The port
       comparison requires its arcs.
     - Sign-off ``electrical`` and ``slack`` of ``pli_lane_r12`` and
       ``rila_pli_r12``. ``make r12-handoff`` (42 of 42 arcs within 3 ps)
       and ``make r12-handoff-ports-bad`` (views with ``scan_en`` held
       fail). ``make r12-flat-timing``.
     - Met in the development tree: SE pins +5.36 ns setup at SS and
       +89.8 ps hold at FF, flat (:doc:`test`, section "Release 1.2").
   * - 23
     - A repair of the whole design after the spares, such as the top's
       timing ECO stage, can change cells outside the change.
     - Medium
     - The stage holds every start cell and every net but the ``scan_en``
       tree, and the top's timing ECO stage is not run on 1.2. Each
       configuration's ``[frozen]`` table keeps placement, logic and the
       clock tree with only ``spare_*`` excepted, and goals bound the
       cells added, removed, moved and resized and the nets rerouted.
     - Sign-off ``frozen`` and ``goals`` of ``pli_lane_r12`` and
       ``rila_pli_r12``.
     - Met: lane 502 added, 0 removed, moved or resized, 124 rerouted; top
       971, 0, 0, 0 and 229 (record "Spare cells").
   * - 24
     - A new configuration has no rows in ``runs/signoff.csv``, and
       sign-off's ``record`` check fails for a name without rows, so a
       clean clone would fail it.
     - Medium
     - Both 1.2 configurations ran with ``--record`` in the development
       tree at the layouts that the clean run rebuilds, and the rows are
       committed, the top's power with the lanes counted (294.95 mW).
     - Sign-off ``record`` in the clean-checkout ``make signoff``.
     - See the README's release section for the clean run.
   * - 25
     - The test command read only the earlier releases' constraints, so a
       fault in 1.2's would show first in a whole sign-off run.
     - Medium
     - ``make ci`` runs ``--early`` on ``pli_lane_r12`` (the placed lane)
       and on ``rila_pli_r12`` (1.1's synthesis with the lane views that
       the test command builds).
     - ``make ci`` (steps ``early-lane-r12`` and ``early-top-r12``).
     - Met: both early runs passed in the development tree.
   * - 26
     - A spare that 1.3 wires into the logic is no longer a spare, but the
       scan-shift and floorplan checks exempt a ``spare_*`` cell only while
       it is tied and drives nothing, so they fail it, and the spread check
       and spare map read no nets and would still count its island whole.
     - Medium
     - ``make r13-used-spares`` lists the spares in use from the final
       netlist and DEF. The checks take the list and check its cells as
       logic, and the spread figure counts whole islands alone.
     - ``make r13-spares-checks-bad``: a wired spare that is not on the
       list fails, as do a listed spare still tied and a flop on another
       island's tie. ``make r13-scan-shift-top r13-spread-top
       r13-spare-map`` on 1.3's top.
     - Met: 4 spares in use in i06 and i09, 72 chains shift, 46 of 48
       islands whole (record "Metal-only ECO of release 1.3").
   * - 27
     - A host that repeats every Error, as the interface told it to, loops
       for ever on an address that names no register once 1.3 answers it
       with Error, and 1.1's bench expects Done with 0 from unused
       addresses and resends every Error while ``rst_n`` is high.
     - High
     - The interface says that an Error for 0x08 to 0xFF is final and must
       not be repeated. 1.3's bench patch rewrites 1.1's checks and ring
       helpers to that rule, in the six-lane bench too, rather than adding
       beside them.
     - 1.3's bench, every run, and its planted faults (``make
       r13-probes``, record "Release 1.3 bench").
     - Met in the development tree.
   * - 28
     - A re-tapped node of the reset tree is rerouted whole by the usual
       ECO route, and a shallow node runs across much of the top, so a
       repair of the flat reset path can move wires and loads far from it.
     - Medium
     - The repair lays one two-pin wire anew, ``net16066``, with every
       other net held as special wiring, and taps no node of the tree. The
       record gives the setup, hold, slew and capacitance of every load of
       the changed nets and of the tree below the wire, before and after.
     - ``make r13-loads`` (``runs/r13_loads_table.rst``), ``make
       r13-flat-timing``, sign-off ``frozen`` and ``goals`` of
       ``rila_pli_r13``.
     - Met: the ``res_valid`` path from +5.2 to +17.6 ps at SS, hold on the
       tree at least 154 ps at FF, 13 nets laid anew.
   * - 29
     - The test command ran 1.1's patched RTL through the bench, coverage
       and mutants, but not 1.3's, so a fault of 1.3's bench or RTL would
       show first in a whole sign-off run.
     - Medium
     - ``make ci`` runs ``signoff-rtl-r13`` (lock, design, bench, coverage
       and mutants on 1.3's RTL) beside 1.1's, the early run of
       ``rila_pli_r13``, and the bad cases of 1.3's checks that need no
       layout.
     - ``make ci`` (steps ``signoff-rtl``, ``early-top-r13``,
       ``r13-spares-checks-bad``, ``r13-four-state-bad``).
     - See the README for the CI run.
   * - 30
     - The power base left out the macros' clock-pin energy: their Liberty
       charges 1.345 pJ on every edge of each of the lane's five macro
       clock pins, 15.1 of the lane's 35.29 mW, whether or not the macro
       is accessed.
     - High
     - The breakdown table splits each macro into its stated power, its
       clock pins and the rest, and the goal is the whole ``power_mw``.
     - ``runs/r14_power_r12_workload.rst`` and ``make
       r14-power-breakdown-bad``; goal ``power_mw`` of ``pli_lane_r14``.
     - Met in the development tree: 15.39 mW, the clock pins 0.89 mW
       (sign-off run of ``pli_lane_r14``, SIGNOFF PASS).
   * - 31
     - A capture register behind a gate cuts its macro's clock where the
       macro hangs on the capture registers' leaf, as 1.0's clock stage
       hangs it.
     - High
     - The capture registers have a gate of their own, and 1.4's clock
       stage feeds each macro gate and its capture gate from one tap above
       any register gate. The bench runs on the netlist after the tree.
     - ``flow/pli_lane_r14/clock.tcl``; ``make r14-bench-cts`` (sign-off's
       gatesim with the clock stage's DEF as the final layout); gatesim and
       bench of ``pli_lane_r14`` on the final netlist.
     - Met: 24 of 24 gatesim items after the tree, and on the final
       netlist.
   * - 32
     - The lane's insertion delay drifts on a rebuild, and the top's tree,
       frozen in 1.3, was balanced against it.
     - High
     - The arrival at the port registers is held to 1.2's routed lane,
       first on an ungated rebuild.
     - ``make r14u-arrival r14-arrival``, with bad cases (``make
       lane-arrival-bad lane-arrival-bad-input``).
     - Met: ungated rebuild 184.33/7.03 ps (SS) and 114.06/5.18 ps (FF);
       1.4 182.86/6.82 and 112.30/7.20 ps, against 1.2's 184.96/9.25 and
       114.57/8.00 ps.
   * - 33
     - With the bench locked, CI could only grow past 20 minutes as 1.4's
       runs join older releases' runs.
     - Medium
     - CI runs bench, coverage and mutants on 1.4's RTL alone, which holds
       1.1's and 1.3's patches, and lock on every other configuration.
     - ``make ci`` step ``signoff-rtl``.
     - See the README for the CI run.
   * - 34
     - A release whose clean build and release run go one after the other
       does not fit a session.
     - Medium
     - ``make signoff`` runs both 1.4 configurations with ``--release``
       while ``signoff/pending`` is empty, so one clean run gives the
       release verdict.
     - ``make signoff``.
     - Done for 1.4: one clean-checkout ``make signoff`` of commit 2b5b4db
       passed 42 of 42 steps in 124 minutes, both 1.4 runs SIGNOFF PASS
       with the release bars.
   * - 35
     - A stray fill beat is judged when it reaches the head of its lane's
       buffer, so one that waits at the port or behind other beats becomes
       data of a query that starts after it.
     - High
     - The port events are registered at the top and sent to every lane;
       each lane counts the requests that the fabric holds and gives each
       beat its verdict at the take (release 1.5).
     - Bench runs ``stray_fill`` and ``lanes6``, and ``review``; ``make
       r15-stray-before`` on 1.4's RTL.
     - Met: the bench runs pass, and release 1.5 is signed off by
       ``make signoff`` on a clean clone of 103e5a9 (record "Stray fill
       beats of release 1.5").
   * - 36
     - The top cannot hold 32 request counts: about 190 flops and 700 cells
       against 167 free places in its chains and 345 cells under its
       ceiling.
     - Medium
     - The counts are kept in the lanes; the top adds 13 event registers.
     - Sign-off's size check and the ECO's chain count.
     - Top synthesis 27,580 cells; chain 4 at 690 flops.
   * - 37
     - Port events sent to the lanes in the cycle of the take leave about
       190 ps after the port's budget to reach the far lanes.
     - High
     - The events are registered at the top and again in the lane, and
       the verdict waits in a queue of two entries in the lane for its beat.
     - The ECO's timing after route; the queue's assertions in every bench
       run.
     - Met at sign-off: ``pli_lane_r15`` +30.5 ps and ``rila_pli_r15``
       +11.9 ps at SS with the release bars, flat timing +7.5 ps at SS
       (``make signoff`` on a clean clone of 103e5a9).
   * - 38
     - Sign-off's gate-level runs start every register at random, and the
       lane's RTL runs inside the top's netlist there, so the lane's new
       assertions met a lane that read as out of reset at the first edge.
     - High
     - The assertions wait for a flag that starts at 0 in every simulation
       and is set by the lane's reset; it feeds only assertions, and the
       lane's and top's synthesis are unchanged by it.
     - Sign-off's gatesim of ``rila_pli_r15``.
     - Partly: one reset edge was too few to arm them (row 43).
   * - 39
     - The ECO's event nets run 200 um across the strip on single wires, and
       the stage's timer reads their slew about 4% under sign-off's (318
       against 331 ps, over the 320 ps limit).
     - Medium
     - The last stage repairs every net over 290 ps at SS
       (``ECO_SLEW_LIMIT``), which no net of 1.3's top reaches.
     - Sign-off's electrical check of ``rila_pli_r15``.
     - Met: electrical 25 of 25 in the release run of ``rila_pli_r15``
       (``make signoff`` on a clean clone of 103e5a9).
   * - 40
     - Lane 1.5's synthesis maps the read-enable mux of ``u_buf_lo`` into
       an AND2 on the BIST side and an AO21, so the BIST enable meets two
       cells before ``ren_in`` and ``rclk``'s gate. The project's memory
       path check reads the statement of work's one BIST mux level on both
       sides of the mux, and allows one cell. The wrappers' kept hierarchy
       does not bind the mapping inside them.
     - Medium
     - Each wrapper selects every macro input bit with one instantiated
       AO22 cell, which the synthesis script keeps
       (``eco/stray_fill/bist_select.patch``); the lane is laid out again
       and the top's ECO run again on its views.
     - ``make r15-check-memory-paths`` and its bad cases, the new
       ``check-memory-paths-bad-split`` (5b1cf06's shape) among them.
     - Met: one level on all 239 macro inputs (``runs/r15_memory_paths.txt``)
       and in the clean-checkout ``make signoff`` of release 1.5 (``make signoff`` on a clean clone of 103e5a9);
       5b1cf06 is not signed off.
   * - 41
     - On the re-laid lane's views the top's ECO moves the 13 event
       registers up to 110 um after it hangs them on the clock tree, and
       the leaves they hang on, full at fanout 64, grow long branches:
       five clock pins at 67.2 ps slew at TT against 60 ps. A net that the
       tree builder named a leaf but that drives a tree buffer and a clock
       gate (``clknet_leaf_5_clk``) also took three of them.
     - Medium
     - The ECO hangs the registers again from their final places, on
       leaves that clock registers alone.
     - Sign-off's ``clocks`` check of ``rila_pli_r15``; ``make
       r15-flat-timing``.
     - Met: clock slew 39.4 ps at TT in the clean-checkout run of
       release 1.5 (``make signoff`` on a clean clone of 103e5a9).
   * - 42
     - The ECO puts each split buffer beside the driver of its net, but fill
       was taken out around the new cells' seeds alone, so legalization put
       all 16 where the new cells had room, 6.2 to 25.9 um from their
       drivers. The core reset net grew from 6.1 to 14.4 um of wire, and
       flat timing missed by 0.06 ps at SS on ``res_valid`` from
       ``u_core_rst.sync_q``.
     - Medium
     - After the last legalization the ECO moves each split buffer beyond
       4 um (``ECO_SPLIT_REACH``) back to its spot by the driver, with the
       fill there taken out, legalizes it alone, and stops if any buffer is
       still beyond the reach.
     - ``make r15-flat-timing``; the ECO's own reach check, seen to stop
       with ``ECO_SPLIT_REACH=0.5``.
     - Met: 16 buffers within 3.89 um of their drivers; flat timing +7.5
       ps at SS in func and mbist (``make signoff`` on a clean clone of 103e5a9).
   * - 43
     - The lane's assertions arm once the lane has been in reset at one
       edge (row 38). The lane's reset register and the top's per-lane
       register ahead of it start at any value, so a random start can read
       as in reset at the first edge and out of it at the second, with the
       fill port register still random: the top's gate-level runs from
       random start 3 failed ``verdict_ahead`` in lane 0 at the start of all
       11 runs, on the layout of the split buffer fix; the earlier layouts'
       netlists drew other random starts and passed.
     - High
     - The flags arm once the lane's reset has been low at three edges in a
       row, which only the core's reset gives; simulation-only, the lane's
       synthesis is unchanged byte for byte.
     - Sign-off's bench and gatesim of ``rila_pli_r15`` and ``pli_lane_r15``.
     - Met: bench 16 of 16 and gatesim 24 of 24 of ``rila_pli_r15`` on the
       changed sources (``--only bench,gatesim``), and in the
       clean-checkout run (``make signoff`` on a clean clone of 103e5a9).
