Own checks on the placed lane and top
=====================================

Sign-off does not measure the memory paths, the threshold-voltage mix or a
scan shift, so ``scripts/checks.mk`` runs the project's own scripts for them.
This run applied them to the lane and top placements that were in
``build/pli_lane`` and ``build/rila_pli`` while those were being re-run,
copied first to ``build/checks/snapshot`` so that no file changed under a
script::

    make -f Makefile -f scripts/checks.mk LANE_DIR=build/checks/snapshot TOP_DIR=build/checks/snapshot \
        check-memory-paths check-vt-lane check-vt-top scan-shift-lane scan-shift-top \
        check-memory-paths-bad check-vt-bad scan-shift-bad

Once the Makefile includes ``scripts/checks.mk``, you run the same targets
with plain ``make`` after ``make place-lane`` and the top's placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Figure
     - Verdict
   * - Capture register within 15 um of the read pins, no cell between
     - ``check-memory-paths``
     - worst 12.77 um (``u_buf_hi``), 13.16 um (``u_buf_lo``), 80.68 um
       (``u_skip_table``); one AO32 cell between every read pin and its register
     - FAIL
   * - At most one BIST mux level on macro inputs
     - ``check-memory-paths``
     - worst 4 levels (``u_buf_hi``, ``u_buf_lo``), 5 (``u_skip_table``)
     - FAIL
   * - No BIST logic on read data
     - ``check-memory-paths``
     - read pins reach only registers, but through the AO32 cells above
     - FAIL
   * - SLVT at most 28% of cells, LVT otherwise, lane
     - ``check-vt-lane``
     - 14.36% (3,297 of 22,960), no other flavour
     - PASS
   * - The same, top alone and flat with eight lanes
     - ``check-vt-top``
     - 18.60% (7,804 of 41,952) alone, 15.15% (34,180 of 225,632) flat
     - PASS
   * - Scan shift through every lane chain
     - ``scan-shift-lane``
     - eight chains, measured 579 and 7 x 580 flops, equal to the traced
       lengths and polarities
     - PASS
   * - Scan shift through every top chain
     - ``scan-shift-top``
     - chains 0 to 7 not stitched (``scan_out[7:0]`` on TIELO cells, 5,421
       flops without scan); the 64 lane chains through the top shift with
       their traced 579 and 580 flops
     - FAIL

Tap cells (1,476 in the lane) are set aside from the Vt share because they
carry no logic. The memory figures hold in the functional and MBIST modes
alike, because the mode changes only the select of the input muxes.

Memory paths
------------

The script traces the netlist and takes positions from the DEF and the
macros' LEF. Distance runs in x plus y from the centre of the read pin's
shape to the centre of the register. Buffers and inverters inserted by the
flow are followed through to the registers behind them and counted in the
report, but they are no mux level. A mux level is a logic cell between a
macro input pin and the nearest net that does not depend on ``mbist_en``,
where the select is the port, its buffers and its port register
``mbist_en_q``. A single AO22 with a shared inverted select gives one level.
Where synthesis merges the select into the functional logic, the cells that
it merged into count as levels too, so the figure is an upper bound on the
depth that BIST adds. On ``raddr_in[4]`` of ``u_buf_hi``, for example, the
four levels are AND3, AO21, AO331 and AO21 cells that combine the select with
the decoder's ``job_state`` and ``job_addr``.

The lines of the report::

    memory_paths: macro                  master               read  unused  between  worst um  levels  buffers and inverters
    memory_paths: u_buf_hi.u_macro       fakeregfile_128x64     64       0       64     12.77       4       87
    memory_paths: u_buf_lo.u_macro       fakeregfile_128x64     64       0       64     13.16       4       87
    memory_paths: u_skip_table.u_macro   fakeram_256x64         64       0       64     80.68       5       85
    memory_paths: FAIL u_skip_table.u_macro: capture register 80.68 um from its read pin (rd_out[4] to u_skip_table.rdata_q[4]$_DFFE_PP_), over 15 um

Three causes stand behind the misses. These were found by reading the
netlist, and no fix was tried in this run.

* ``rdata_q`` loads only after a read (``if (read_q)``), and the kit has no
  enable flop, so synthesis builds a hold mux (AO32) in front of every
  capture register. A register that loads every cycle, or one behind the
  wrapper's own clock gate, would take the read pin straight to D.
* The skip table's capture registers are placed next to their loads in the
  walker, up to 80.7 um from the pins. They need a placement region or
  group against the macro's pins.
* Synthesis flattens the wrappers and merges the 2:1 mux into the logic
  that feeds it (OA331, OA211 and AO21 cells next to the pins, and gates of
  ``mbist_en_q`` two to five cells deep). Only 2 inputs of each buffer half
  and none of the skip table see a single level. Keeping the mux as a cell
  that synthesis may not restructure would give one level on every input.

Bad cases
---------

Each check fails on a small hand-made input in ``tests/cases``, and its
``*-bad`` target passes only when the check exits with a FAIL that names
each planted fault.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Reported
   * - ``check-memory-paths-bad``
     - ``memory_paths``: an AND2 on read bit 1, a register 48 um away, two
       AO22 muxes in series on ``addr_in[1]``
     - all three misses
   * - ``check-vt-bad``
     - ``vt_share/slvt_heavy.v`` (3 of 5 cells SLVT) and ``rvt_cell.def``
       (one RVT cell)
     - 60.00% over 28%, and one cell of flavour R
   * - ``scan-shift-bad``
     - ``scan_shift/crossed.v``: two chains that swap halves
     - both outputs fed from the other input, in the netlist and in the
       simulation
   * - ``scan-shift-bad``
     - ``scan_shift/held.v``: one flop with its scan enable tied low
     - ``scan_out[1]`` repeats no scan input, found by the simulation

Setting the distance limit to 150 um, the level limit to 2 or dropping the
rule on cells between the pins and registers each made
``check-memory-paths-bad`` fail, so every rule is exercised.

Not checked
-----------

* The shift was simulated with ``rst_n`` deasserted, ``mbist_en`` low and
  no timing (zero-delay cell models). Capture and the 100 MHz shift timing
  were not simulated.
* The scan check's comparisons of measured length and polarity against the
  traced ones have no bad case, because no hand-made netlist makes the two
  disagree with correct cell models.
* The top's own chains are not stitched, so only the 64 lane chains
  through the top were simulated there.
* The mux-level count is structural. A mux split over two cells (for
  example a NAND2 pair) counts as two levels.
