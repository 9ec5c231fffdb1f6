Release 1.3 bench: unmapped register addresses
==============================================

In release 1.3 a frame that this engine owns and whose address names no
register (0x08 to 0xFF) answers Error at once, read or write, with the core
in reset or not. It starts no handshake, a read's data word passes
unchanged, and a write has no effect. Release 1.1 answered such a read Done
with 0 and took such a write. The bench of 1.3 is 1.1's bench with two more
patches, which ``make r13-sources`` applies to the copies in
``build/rila_pli_r13/src/`` after 1.1's patches and 1.3's ``rtl.patch``:

* ``model.patch`` gives the reference model the register map of the ring
  (``ring_core``, ``ring_unmapped``, ``ring_error_final`` and
  ``ring_answer_at_once``, the answer that needs no core) and checks it in
  the self-test over all 256 addresses, read and write, in and out of a
  core reset (1,061 checks, 1,025 in 1.1).
* ``bench.patch`` lets the ring model send frames back to back, from one
  process that serves every burst, and that process compares every answer
  that the map gives at once (``ID`` and 0x08 to 0xFF) with the reference
  model, in every run. An Error must pass a read's data word unchanged, so
  reads now carry a data word of their own. The helpers resend an Error
  only for a core register whose header arrived inside the window after
  ``rst_n`` rose, and an Error for 0x08 to 0xFF is final, in the six-lane
  bench too. 1.1's checks that unused addresses read 0 with Done
  (``review``, ``queries_done``) now expect Error with the word unchanged,
  and the six-lane bench reads 0x08 and 0xFF and writes 0x80. The new cases
  below run at the end of ``review``, in a process of their own.

The sign-off bench allows twelve runs, and 1.1 already has twelve. A trial
configuration with a thirteenth run, ``unmapped_error``, failed the design
check::

   fail bench/runs: 13 runs (at most 12)

The new cases therefore run in ``review``, which held the ring cases that
they replace. ``+test=unmapped_error`` runs them alone, for the probes, but
it is not one of the runs in ``tb/runs.txt``. The bench does not read
inside ``dut`` (sign-off's ``bench/inside`` finds 0 places).

Checks
------

Every check below expects the answer that the interface gives, section
"Register ring". The probes are in ``probe_unmapped_error.py``.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Probe that makes it fail
   * - Every answer to ``ID`` or to 0x08 to 0xFF equals the reference
       model's, and an Error passes a read's data word unchanged
     - The ring model, every owned frame of every run
     - ``answers_done_map``
   * - Reads and writes of 0x08, 0x0F, 0x10, 0x7F, 0x80 and 0xFF, each with
       four data words, and a read of every address from 0x08 to 0xFF answer
       Error in the same number of cycles as an ``ID`` read, with the word
       unchanged
     - ``review``, unmapped cases
     - ``answers_done``, ``replaces_data``, ``latency_reference``
   * - The same with ``rst_n`` held low, and in trains of 16 frames back to
       back across six ``rst_n`` pulses at different phases of ``ring_clk``
     - ``review``
     - ``reset_done``, ``leave_retry``
   * - Unmapped frames from the ring node's first edge after ``ring_rst_n``
       rises, alone and with the core in reset
     - ``review``
     - ``settle_retry``
   * - A write of ``CONTROL`` right behind an unmapped read or write answers
       Done, so the unmapped access started no handshake. The same pair with
       a read of ``STATUS`` in front leaves the write Retry, which shows that
       a handshake can be seen.
     - ``review``
     - ``starts_read``, ``starts_write``, ``pair_blind`` (the bench's own
       sanity check)
   * - Unmapped frames right behind the first frame of a read of
       ``FILL_DROPS`` (round 0), or while its data waits (round 1), answer
       Error, and the repeated read answers Done at once with the count from
       before three more dropped beats
     - ``review``
     - ``busy_retry``, ``abandons_access``, ``drops_data``,
       ``takes_address``
   * - An unmapped frame right after the Done of a read of ``LANES``, back to
       back or as the next frame, answers Error with the word unchanged
     - ``review``
     - ``stale_reply``
   * - Writes to every unmapped address, and paced writes to the samples and
       to the aliases of ``CONTROL`` under a decode of fewer bits (0x09,
       0x11, 0x21, 0x41, 0x81), change no register. Every core register is
       read back, with ``FILL_DROPS`` at 3 and ``QUERIES_DONE`` five
       queries on, in ``func``, and again in ``mbist``, where ``CONTROL``
       bit 0 would start the BIST.
     - ``review``
     - ``write_alias``, ``bist_alias``
   * - ``ID`` answers Done at once to a read and to a write, registers 0x02
       to 0x07 answer Retry and then Done with their values, and frames for
       other engines (hop 1, 8, 15) and answered frames (status 1 to 3) pass
       unchanged but for the hop count, for nine addresses from 0x00 to 0xFF
     - ``review``
     - ``id_write_unmapped``, ``queries_done_unmapped``,
       ``answers_other_engine``, ``answers_answered``
   * - 1.1's checks of unused addresses, rewritten
     - ``review`` (0x08, 0x80, 0xFF, write to 0x40), ``queries_done``
       (0x08, 0x0F, 0x87, 0xFF beside a count of 36), six-lane bench
     - ``review_answers_done``, ``queries_done_answers_done``,
       ``lanes6_answers_done``
   * - The reference model's map
     - ``make r13-model``
     - ``model_answers_done``

In all, ``review`` makes 836 single unmapped accesses, as its log reports,
and 95 more in frames sent back to back. Each case that needs every earlier
access to have ended first waits 20 ``ring_clk`` cycles
(``HANDSHAKE_PAUSE``). The interface gives
the host no sign of the end of a handshake and no bound on its length, so
this pause is the bench's own choice, several times the handshake of the
RTL.

Runs
----

On 1.3's RTL every run passed in the simulator. ``make -k r13-model r13-sim
r13-lanes6`` (the self-test, the twelve runs and the six-lane bench) took
19 s of wall time, and 1.1's ``make eco-sources eco-model eco-sim`` took
18 s on the same machine. Only ``review`` changed length, so the twelve runs
went from 396,981 to 423,094 cycles (+6.6%):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 1.1
     - Cycles, 1.3
   * - ``review``
     - 52,384
     - 78,497
   * - the other eleven
     - 344,597
     - 344,597
   * - six-lane bench (not a sign-off run)
     - 2,055
     - 2,055

The sign-off command on 1.3's sources, as CI runs it, gave::

   signoff run signoff/rila_pli_r13.toml --only lock,design,bench,coverage,mutants -j 4 --out build/r13_bench/signoff_rtl

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 925 s
   SIGNOFF PARTIAL rila_pli_r13 (not signed off): 5 passed; not run: gatesim, ...

It took 928 s of wall time, on the sources before two comments of the
bench were reworded. The same command on 1.1's configuration
(``signoff/rila_pli_eco1.toml``, ``--out build/r13_bench/signoff_eco1``)
took 924 s on the same machine half an hour earlier (bench 159 s, coverage
166 s, mutants 921 s). ``make signoff-rtl-r13``, the target that CI runs,
repeated it on the sources as patched, with ``SIGNOFF_CI_DIR`` in the bench
folder and ``-j 4`` added to ``SIGNOFF_CI_CHECKS``. It took 932 s (bench
158 s, coverage 162 s, mutants 930 s) and gave the same figures and
survivors. The machine carried other work throughout, with a load average
of 6 to 20 on its 15 cores, so wall times move by tens of percent from run
to run. The unchanged ``queries_wrap``, for
one, took 1.33 s in the sign-off build of 1.1's run and 3.05 s in 1.3's,
where the twelve runs took 5.8 s and 11.0 s (``rtl_simulation_s``). Both
are well inside the bench's 40 s.

The bench's build
-----------------

The first form of the patch passed every check, but the sign-off run took
1,317 s (bench 615 s, coverage 626 s, mutants 1,314 s), 43% more than 1.1's
924 s. The runs were not the cause, since the mutants' runs took about 11.5
minutes in both. The sign-off simulator's build of the bench was. It copies
a task's body into every place that calls it, and in the first form every
helper called the task that drives a frame, while the new cases sent their
accesses from many places and from unrolled loops. Converting that bench
took 44 s, against 12 s for 1.1's.

Three changes brought it down. The ring model now serves every burst from
one process, so that the frame logic and the answer checks are built once.
The new cases keep their accesses in lists and send them from one loop.
Those two left the conversion at 19 s, most of it in the gate stage
(``--stats``). The third change runs the cases in a process of their own,
which the test starts and waits for, because the gate stage takes far
longer on one large process than on two smaller ones. Each conversion ran
on one thread, on the loaded machine, so its time is approximate. The size
is that of the generated files on disk:

.. list-table::
   :header-rows: 1

   * - Bench
     - Conversion
     - Gate stage
     - Generated C++
     - Sign-off run, wall
   * - 1.1
     - 12.3 s
     - 7.3 s
     - 21 MB
     - 924 s
   * - 1.3, first form
     - 44.3 s
     - not measured
     - 33 MB
     - 1,317 s
   * - 1.3, one serving process and lists
     - 18.8 s
     - 13.3 s
     - 20 MB
     - not run
   * - 1.3, as patched
     - 4.4 s
     - 0.12 s
     - 19 MB
     - 928 s

Probes
------

``make r13-probes`` copies the patched sources for each probe, plants one
fault in the RTL (or, for ``latency_reference``, ``pair_blind`` and
``ring_out_unknown``, in the bench itself) and runs the simulator. It took
43 s::

   passed base_unmapped: as patched, no fault
   passed base_lanes6: as patched, no fault
   caught answers_done: ... spread: read of address 08 with data word ffff answered status 1 with data 0000, not Error with the word unchanged
   caught answers_done_map: ... read of address 08 answered status 1 with data 0000, the register map gives status 3 with data ffff
   caught latency_reference: ... spread: read of address 08 answered after 1 ring_clk cycles, an ID read after 1
   caught pair_blind: ... testbench: a write of CONTROL right behind a read of STATUS answered status 1, so a handshake cannot be seen
   caught replaces_data: ... spread: read of address 08 with data word ffff answered status 3 with data 0000, not Error with the word unchanged
   caught reset_done: ... core in reset: read of address 08 with data word ffff answered status 1 with data 0000, not Error with the word unchanged
   caught leave_retry: ... leaving a core reset: frame 4, write of address 80, answered status 2 with data e004, not Error with e004
   caught settle_retry: ... leaving a ring reset: frame 0, read of address 08, answered status 2 with data e000, not Error with e000
   caught starts_read: ... no handshake: write of CONTROL right behind a read of address 08 answered status 2, not Done
   caught starts_write: ... no handshake: write of CONTROL right behind a write of address 08 answered status 2, not Done
   caught busy_retry: ... beside a read in its handshake: frame 1 answered status 2 with data c308, not Error with c308
   caught abandons_access: ... beside a read, round 0: the repeated read of FILL_DROPS answered status 2 with 53261, not Done with 2, the count when it started
   caught drops_data: ... beside a read, round 1: the repeated read of FILL_DROPS answered status 2 with 53261, not Done with 5, the count when it started
   caught takes_address: ... beside a read, round 0: the repeated read of FILL_DROPS answered status 2 with 53261, not Done with 2, the count when it started
   caught stale_reply: ... after a read's Done: read of address 08 in the next frame answered status 3 with data 0008, not Error with b000
   caught write_alias: ... writes to every unmapped address changed a register: FILL_DROPS reads 0000, expected 0003
   caught bist_alias: ... writes to every unmapped address in mbist changed a register: STATUS reads 0001, expected 0000
   caught id_write_unmapped: ... neighbours: ID write answered status 3 with data 1234
   caught queries_done_unmapped: ... neighbours: first read frame of register 07 answered status 3, not Retry
   caught answers_other_engine: ... frame for another engine: frame 8408 08c1 came back as 8708 08c1 after 1 cycles, expected 8008 08c1 after 1
   caught answers_answered: ... answered frame: frame 8108 08c9 came back as 8308 08c9 after 1 cycles, expected 8108 08c9 after 1
   caught review_answers_done: ... review: read of address 08 with data word 5a08 answered status 1 with data 0000, not Error with the word unchanged
   caught queries_done_answers_done: ... beside a count: read of address 08 with data word 0000 answered status 1 with data 0000, not Error with the word unchanged
   caught lanes6_answers_done: ... read of unmapped address 08 with data word 0806 answered status 1 with data 0000
   caught ring_out_unknown: ... ring_out is unknown (xxxx) after the reset has acted
   caught model_answers_done: ... model: 496 of 992 accesses above 07 answered Error with the word unchanged
   28 of 28 probes as expected

``ring_out_unknown`` is 1.0's probe of that name, planted in the ring
model's new form (see the last section).

``answers_done`` restores 1.1's answer. ``leave_retry`` answers Retry only
while the ring node still sees a core reset that has already left the core,
about two ``ring_clk`` cycles. ``stale_reply`` adds a register that replays
the last read's data into the next owned frame. ``write_alias`` and
``bist_alias`` pass unmapped writes to the core and decode ``CONTROL`` from
three address bits.

The first form of the write sweep sent its writes back to back only. With
``write_alias`` planted, every alias of ``CONTROL`` met the handshake of the
write before it, so none was taken and the check passed. The paced writes
were added for that reason.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 1.1
     - 1.3
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20
   * - Lines covered
     - 90%
     - 99.6% (1,350 of 1,356)
     - 99.6% (1,351 of 1,357)
   * - Branches covered
     - 90%
     - 99.2% (510 of 514)
     - 99.2% (510 of 514)

The seven survivors are 1.1's, with the same numbers (6, 20 and 28 of all
modules, 92, 94, 96 and 103 of the control logic) in modules that 1.3 does
not change. Their reasons stand in the record "Bench, mutants and
coverage". No mutant of the draw lies in the ring node's new branch, and
the probes above plant faults there instead. The six uncovered lines and
four uncovered branches are 1.1's: the decoder's default case, the
``test_mode`` path of the reset synchronizer, ``FILL_DROPS`` saturation and
``push_room`` in ``pli_seq``.

``make eco-sources`` (into a scratch folder) still applied 1.1's patches,
its twelve runs passed with the cycle counts of its record, and ``make
eco-probes`` caught 11 of 11. ``eco/queries_done/`` is unchanged.

What was not checked
--------------------

* The gate-level runs (``gatesim``) were not run, because 1.3's synthesis
  and final netlist are not part of this change of the bench.
* ``HANDSHAKE_PAUSE`` and the latency of an answer at once (that of an
  ``ID`` read) are the bench's reading of the interface, which gives
  neither figure.
* The helpers' change, to stop resending an Error that may not be repeated,
  has no probe of its own. No helper now reads an unmapped address.
* The interface does not say what a read of the write-only ``CONTROL`` or a
  write to a read-only register does, nor what a Retry does to a read's
  data word, and the bench checks none of them. It expects a write to
  ``ID`` to answer Done with the word unchanged, as the RTL does.
* 1.0's bench probes (``tb/probe_checks.py``, run on 1.3's patched bench)
  caught 23 of 25. ``ring_out_unknown`` no longer finds the line that it
  plants in, because the ring model now drives a burst's words, and the
  probe of the same name above stands in for it. ``result_source_turns``
  is not caught on 1.1's bench either, while 1.0's bench catches it, so the
  check of the result port's turns in ``review`` has not failed on that
  probe since release 1.1. It is listed here and was not looked into
  further.
