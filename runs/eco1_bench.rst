Release 1.1 bench: QUERIES_DONE
===============================

Release 1.1 adds the core register ``QUERIES_DONE`` at 0x07, which counts
the ``res_last`` beats that the host has accepted since ``rst_n`` was last
released. The bench of the changed design is the 1.0 bench with two patches,
which ``make eco-sources`` applies to the copies in
``build/rila_pli_eco1/src/`` after ``rtl.patch``:

* ``model.patch`` adds the count (``pli_done_count``, 16 bits, wrapping) and
  the edge at which the core loads a read's data (``READ_TAKEN_EDGE``, the
  third ``clk`` edge after the ``ring_clk`` edge that samples the header) to
  the reference model, with their self-test.
* ``bench.patch`` counts every accepted ``res_last`` beat at the host's port,
  clears that count while ``rst_n`` is low, and compares each read of
  ``QUERIES_DONE`` with it. It adds the runs ``queries_done`` and
  ``queries_wrap``, so the bench has twelve runs.

The check in ``review`` that 0x07 reads 0 is replaced by a read of
``QUERIES_DONE`` and of 0x08 and 0x80. The bench never reads inside ``dut``
(sign-off's ``bench/inside`` item finds 0 places).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Probe that makes it fail
   * - The first frame of every read of 0x07 answers Retry, and the value
       read lies between the host's counts at that frame and at Done
     - Every read, in every run (``expect_queries_done``)
     - ``ring_node_range``
   * - Count after the workload, in mid-traffic and after the random runs
     - ``workload``, ``random_1``, ``random_2``, ``queries_done``
     - ``counts_every_beat``, ``counts_offered_beat``
   * - ``rst_n`` alone returns the count to 0
     - ``queries_done`` (idle), ``resets`` (mid-traffic, three rounds)
     - ``reset_missed``
   * - ``ring_rst_n`` alone leaves it counting
     - ``queries_done`` (idle and mid-traffic), ``resets``
     - ``ring_reset_clears``
   * - A beat accepted in the cycle in which the core takes the read is not
       in the value
     - ``queries_done``, read sweep
     - ``reads_new_count``
   * - Writes to 0x07 leave the count alone
     - ``queries_done``
     - ``write_clears``
   * - Addresses above 0x07 read 0 with Done
     - ``review`` (0x08, 0x80, 0xFF at a count of 0), ``queries_done``
       (0x08, 0x0F, 0x87, 0xFF at a count of 36)
     - ``address_08_alias``
   * - The count wraps from 0xFFFF to 0 and counts on
     - ``queries_wrap``, 65,537 empty-mask queries
     - ``saturates``
   * - The count at the end of every run
     - all twelve runs
     -

The read sweep holds the result port with the only beat of an empty-mask
query waiting, sends a read of 0x07, and raises ``res_ready`` for exactly
one ``clk`` edge, from the edge before the header's ``ring_clk`` edge (-1)
to the sixth edge after it. The bench checks that the beat was taken at
that edge, then compares the value read. The ``queries_done`` run gives::

   [27789] queries_done: one res_last beat at each clk edge from -1 to 6 around a QUERIES_DONE read, the read data loaded at edge 3
   [28656] queries_done: values read with the beat at edges -1 to 6: new new new new old old old old

The step lies exactly at edge 3, the edge that ends the cycle in which the
core takes the access. With ``reads_new_count`` the beat at edge 3 is read
as new, and the run fails.

The interface does not say at which ``clk`` edge the core takes a read, and
the host cannot see it. The bench takes it from the RTL's handshake (the
ring node's request register and the core's two-flop synchronizer) as
``READ_TAKEN_EDGE``. A change of that handshake fails the sweep although
the interface still holds, so the constant must then be changed with it.

Finding: the first RTL patch left 0x07 outside the ring node
-------------------------------------------------------------

The first ``rtl.patch`` added the register to ``pli_ring_regs`` but left
the ring node's decode as in 1.0 (``pli_ring_node.sv``, line 77)::

   assign is_core = address >= REG_CONTROL && address <= REG_LANES;

A read of 0x07 therefore never reached the core. The ring node answered it
at once with Done and data 0, as it does for every address outside the
register map, and every run failed at its first read of 0x07::

   fail run/test=workload: BENCH FAIL workload cycle 10821: first read frame of QUERIES_DONE answered status 1 with data 0000, not Retry

``rtl.patch`` now ends the core range at ``REG_QUERIES_DONE``. Before that,
the runs below were repeated on a scratch copy with that one change, and
the figures of that copy and of the corrected patch are the same.

Runs
----

The whole sign-off run of the changed top (``signoff run
signoff/rila_pli_eco1.toml --record``, record "QUERIES_DONE ECO") gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Wall time in the whole run
     - Result
   * - ``bench``
     - 170 s
     - pass, all twelve runs
   * - ``gatesim``
     - 344 s
     - pass, 24 of 24 (twelve runs on the synthesis and on the final
       netlist, each from three random starts and from all ones)
   * - ``coverage``
     - 344 s
     - pass, lines 99.6% (1,350 of 1,356), branches 99.2% (510 of 514)
   * - ``mutants``
     - 1,301 s
     - pass, 27 of 30 and 16 of 20 in control logic

On the scratch copy, ``--only design,bench,coverage,mutants -j 4`` took
849 s of wall time: design, bench (135 s), coverage (139 s) and mutants
(847 s). The four checks add up to 1,144 s, against 1,046 s (20, 105, 111
and 810 s) for the same checks of 1.0 in the record "Bench, mutants and
coverage". The twelve runs took 9.9 s together in the sign-off build
(the simulator's wall times in the bench logs), against 5.2 s for the ten
runs of 1.0:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Wall time
   * - ``workload``
     - 10,884
     - 0.27 s
   * - ``mbist``
     - 5,217
     - 0.10 s
   * - ``mbist_buffer``, ``mbist_skip``, ``mbist_bridge``
     - 3,366 each
     - 0.16 s together
   * - ``random_1``
     - 51,001
     - 1.85 s
   * - ``random_2``
     - 53,019
     - 2.00 s
   * - ``resets``
     - 25,924
     - 1.04 s
   * - ``reset_sweep``
     - 12,055
     - 0.19 s
   * - ``review``
     - 52,384
     - 1.06 s
   * - ``queries_done``
     - 28,695
     - 0.92 s
   * - ``queries_wrap``
     - 147,704
     - 2.27 s

In the simulator, all eleven runs other than the wrap passed in 20 s on the
scratch copy, and ``queries_wrap`` passed in 2.8 s. The wrap is short enough for the
sign-off bench, so it is one of its twelve runs, and ``make eco-wrap`` also
runs it alone.

``make sim`` on the 1.0 RTL and the unpatched bench passed all ten runs, so
the 1.0 bench is unaffected. ``rtl/``, ``tb/``, ``design.json`` and
``signoff/rila_pli.toml`` are unchanged.

Probes
------

``make eco-probes`` copies the patched sources for each probe, plants one
fault and runs the simulator. Two base runs without a fault must pass, and
``ring_node_range`` plants 1.0's core range of the ring node. It took 24 s::

   passed base_directed: as patched, no fault
   passed base_wrap: as patched, no fault
   caught ring_node_range: ... first read frame of QUERIES_DONE answered status 1 with data 0000, not Retry
   caught counts_every_beat: ... phase 0, mid-traffic: QUERIES_DONE reads 119, the host accepted 4 res_last beats
   caught counts_offered_beat: ... phase 0, mid-traffic: QUERIES_DONE reads 8, the host accepted 4 res_last beats
   caught reset_missed: ... after rst_n alone, 36 before: QUERIES_DONE reads 36, the host accepted 0 res_last beats
   caught ring_reset_clears: ... after ring_rst_n alone, 5 before: QUERIES_DONE reads 0, the host accepted 5 res_last beats
   caught reads_new_count: ... read sweep: QUERIES_DONE reads 16 with the beat taken at clk edge 3 after the header's ring_clk edge, expected 15 (15 before the beat)
   caught address_08_alias: ... unused address 08 beside a count: register 08 reads 0024, expected 0000 under mask ffff
   caught write_clears: ... after two writes: QUERIES_DONE reads 0, the host accepted 36 res_last beats
   caught saturates: ... QUERIES_DONE reads ffff after 65536 accepted res_last beats, expected 0000
   11 of 11 probes as expected

``reset_missed`` drops the counter's reset and starts it at 0 by its
declaration, so that the four-state simulator does not hold it at X.

Mutants and coverage
--------------------

The mutants and coverage of the changed design pass with the figures of
1.0 or better. The figures of 1.0 are those under "Now" in the record
"Bench, mutants and coverage".

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 1.0
     - 1.1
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
     - 99.3% (1,341 of 1,350)
     - 99.6% (1,350 of 1,356)
   * - Branches covered
     - 90%
     - 98.8% (504 of 510)
     - 99.2% (510 of 514)

The draw is the one of 1.0, and no mutant of this draw lies in the new
counter or its read. The seven survivors are the mutants of 1.0 with the
same numbers, places and changes (6, 20 and 28 of all modules, 92, 94, 96
and 103 of the control logic), in modules that release 1.1 does not
change. Their reasons stand in the record "Bench, mutants and coverage",
section "Survivors". They were not run again through the output hash for
this record. The probes above plant faults in the counter and its read
instead.

Uncovered are the decoder's default case, the ``test_mode`` path of the
reset synchronizer, ``FILL_DROPS`` saturation, and the end of an
intersection while the match queue is full (``pli_seq``, ``push_room``).
The two ring-node branches that 1.0 left uncovered (``!settled_s`` and the
retry of a busy node) are now reached.

What was not checked
--------------------

* The wall times of the scratch copy's split runs were not measured again
  on the corrected patch; the whole run's times are above.
* Few beats arrive while a read is in flight, so most reads in mid-traffic
  are judged against one count. The window between two counts is exercised
  only a few times (``queries_done`` phase 2, for one).
* ``READ_TAKEN_EDGE`` comes from the RTL, not from the interface, as above.
* The bench of the six-lane engine (``make lanes6``) and the 1.0 probes
  (``make probes``) were not run on the changed design.
* The interface does not say what a write to 0x07 does. The bench expects
  it to leave the count alone, because the register is read-only.
