Lane memory paths
=================

The lane holds three macros, the skip table (``fakeram_256x64``) and the two
halves of the block buffer (``fakeregfile_128x64``), each behind a wrapper
that selects functional or BIST inputs and captures the read data in
``rdata_q``. The project's check ``make check-memory-paths`` measures how far
each capture register lies from its read pin, what stands between them, and
how many BIST mux levels sit in front of each macro input. On the placed lane
of the record "Lane placement on the final RTL" it failed on distance and
mux levels.

This run is ``make place-lane views-lane check-floorplan-lane
check-memory-paths eq-lane`` from the committed RTL with the changes below,
after trials in ``build/mempath``.

Causes
------

The skip table's capture registers were placed next to their loads in the
walker, up to 80.68 um from the pins. The macro's read pins lie on its east
edge (the column is mirrored), so nothing but wire length pulled the
registers toward them, and the walker's pull was stronger.

Synthesis flattened the wrappers and merged the 2:1 select into the logic
that computes the functional address and enables. Every macro input then saw
the select two to five cells deep (4 levels on the buffer halves, 5 on the
skip table).

The AO32 cell between every read pin and its register is the hold mux of
``if (read_q) rdata_q <= macro_rdata``, because the kit has no enable flop.
Its other data input is the register's own output, so it is the register's
load enable and not BIST logic. The check counted it as a cell between pin
and register.

Fixes
-----

Placement holds each wrapper's capture registers in bands beside the read
pins during global placement (``flow/pli_lane/place.tcl``). A band takes
eight registers and the hold muxes that drive them, spans the rows of their
eight pins and starts just outside the macro's halo. It is sized for its
cells at 60% fill, which gives 2.646 um for the skip table and 5.940 um for
the buffer halves. The bands are released after global placement, before the
chains are stitched, the ports buffered and the cells legalized, because the
placer keeps every other cell out of a region and the repair buffers are no
members.

The wrappers carry the attribute ``keep_hierarchy``, so synthesis builds each
of them apart and the select stays one cell (AO32 or AO22) in front of each
macro input. The synthesis script now writes the netlist flat with the kept
modules' paths in the cell names (``write_netlist -flat -paths``), so the
layout scripts and the checks still read one module and find
``u_skip_table.rdata_q[*]`` under the same names. This is a one-line change
to the synthesis script in ``tools/``.

The hold mux stays. Removing it would need a proof that every consumer of
``rdata_q`` in the walker, the decoder and the BIST engine uses it only in
the cycle after its read, and that was not attempted. The check now reports
a cell as the register's load enable where it sits right behind the read pin
(buffers aside), drives nothing but D pins of registers, takes each of those
registers' own outputs on another input, and has no input that depends on
``mbist_en``. Any other cell still counts as a cell between.

Results
-------

Slack is at the slow corner in the ``func`` mode with ideal clocks and
estimated wires. The distance is the worst over each macro's 64 read bits.

.. list-table::
   :header-rows: 1

   * - Run
     - Capture distance, hi / lo / skip (um)
     - BIST levels, hi / lo / skip
     - Cells between
     - Setup slack (ps)
     - Hold slack (ps)
   * - Before (committed flow)
     - 12.77 / 13.16 / 80.68
     - 4 / 4 / 5
     - 64 AO32 on each macro
     - +50.2
     - +6.4
   * - Bands only
     - 7.23 / 7.31 / 4.51
     - 4 / 4 / 5
     - 64 AO32 on each macro
     - +18.6
     - +6.3
   * - Kept wrappers only
     - 8.87 / 9.61 / 43.82
     - 1 / 1 / 1
     - none, 64 load enables on each macro
     - +18.4
     - +3.5
   * - Both (this run)
     - 7.43 / 7.25 / 4.95
     - 1 / 1 / 1
     - none, 64 load enables on each macro
     - +34.6
     - +3.6

The two partial rows are trials in ``build/mempath`` (``P1`` with the
committed synthesis and ``S2`` with the committed placement script). The
figures of cells between in the first two rows are those of the check as
committed. Setup slack moves by some 30 ps between placements of nearly the
same netlist, so the drop after either change alone is mostly placement
noise. The placed lane stays well above the -44 ps that it may reach.

The check's lines before::

    memory_paths: u_buf_hi.u_macro       fakeregfile_128x64     64       0       64     12.77       4       87
    memory_paths: u_buf_lo.u_macro       fakeregfile_128x64     64       0       64     13.16       4       87
    memory_paths: u_skip_table.u_macro   fakeram_256x64         64       0       64     80.68       5       85
    memory_paths: FAIL u_skip_table.u_macro: capture register 80.68 um from its read pin (rd_out[4] to u_skip_table.rdata_q[4]$_DFFE_PP_), over 15 um
    memory_paths: FAIL u_skip_table.u_macro: 74 input pins see more than 1 BIST mux level, worst 5 at addr_in[1]
    memory_paths: FAIL: 7 misses

and after::

    memory_paths: macro                  master               read  unused  between  enables  worst um  levels  buffers and inverters
    memory_paths: u_buf_hi.u_macro       fakeregfile_128x64     64       0        0       64      7.43       1        0
    memory_paths: u_buf_lo.u_macro       fakeregfile_128x64     64       0        0       64      7.25       1        0
    memory_paths: u_skip_table.u_macro   fakeram_256x64         64       0        0       64      4.95       1        0
    memory_paths: PASS: read data captured within 15 um with no cell between but the load enables, at most 1 BIST mux level on the inputs

The other checks of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Synthesis cells, area
     - 21,316, 4,382.8 um2
     - 22,399, 4,410.5 um2
   * - Synthesis worst and total slack
     - -25.5, -325.2 ps
     - -32.6, -1,597.7 ps
   * - Placed design area
     - 4,955 um2
     - 4,983 um2
   * - ``check-floorplan-lane`` utilization
     - 55.5%, PASS
     - 55.8%, PASS
   * - ``eq-lane``
     - PASS
     - PASS (EQUIVALENT, exit 0)
   * - ``mbist`` mode placed setup slack
     - not read
     - +34.6 ps
   * - Bench, ``make parity`` (nine runs)
     - PASS
     - PASS, every run
   * - ``check-vt-lane``, SLVT share
     - 14.36%
     - 12.99% (3,135 of 24,135)
   * - ``scan-shift-lane``
     - PASS
     - PASS, 579 and 7 x 580 flops

Synthesis slack is by ideal clocks and fan-out wires. Its drop comes from the
skip table's address path (``u_walker.entry_req`` to ``addr_in``), which now
ends in the wrapper's own select cell instead of logic that had the select
folded in.

Bad inputs of the check
-----------------------

The committed bad case still fails with all three planted faults
(``make check-memory-paths-bad``). A second one,
``tests/cases/memory_paths/bist_read.v`` with its DEF, holds two proper load
enables and four faults: a BIST mux in front of a load enable, a hold mux
whose select is ``mbist_en``, a load enable whose register lies 31.86 um from
its pin, and a hold mux that also drives a port. The check fails on it with
five misses that name each fault::

    memory_paths: FAIL u_buf_hi.u_macro/rdata_out[1] reaches more than registers: port read_out[4]
    memory_paths: FAIL u_buf_hi.u_macro: 1 cells stand between the read pins and their registers, for example u_hold4 (AO22x1_ASAP7_75t_L)
    memory_paths: FAIL u_buf_hi.u_macro: capture register 31.86 um from its read pin (rdata_out[0] to u_buf_hi.rdata_q[0]), over 15 um
    memory_paths: FAIL u_buf_lo.u_macro: 1 cells stand between the read pins and their registers, for example u_bist_hold2 (AO22x1_ASAP7_75t_L)
    memory_paths: FAIL u_skip_table.u_macro: 2 cells stand between the read pins and their registers, for example u_bist1 (AO22x1_ASAP7_75t_L)

Four mutants of the new rule were run against the two bad cases: no test of
the select against ``mbist_en``, enables accepted behind other logic, no test
of the feedback, and enable outputs allowed to reach other loads. Each made
one of the two bad targets fail to find its fault. A fifth, which also
checked the read net itself against ``mbist_en``, changed nothing and the
redundant test was taken out.

Not done
--------

* The second bad case has no make target yet, because ``scripts/checks.mk``
  is outside this change. It was run through a draft target in
  ``build/mempath/bist_read.mk``.
* The removal of the hold mux was not tried (see above).
* The top was not placed again on the new lane views, and sign-off was not
  run. The top's own synthesis was repeated in ``build/mempath/top`` and
  came out the same as before (-29.8 ps, 3,791.5 um2), since the wrappers
  lie only in the lane.
* Routing can still move the figures. The check reads the placed lane only.
