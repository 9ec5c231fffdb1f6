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
       but its load enable
     - ``check-memory-paths``
     - worst 7.43 um (``u_buf_hi``), 7.25 um (``u_buf_lo``), 4.95 um
       (``u_skip_table``), one AO32 load enable in front of every register
     - PASS
   * - At most one BIST mux level on macro inputs
     - ``check-memory-paths``
     - 1 level on every input of the three macros
     - PASS
   * - No BIST logic on read data
     - ``check-memory-paths``
     - read pins reach only registers, through their load enables alone
     - PASS
   * - SLVT at most 28% of cells, LVT otherwise, lane
     - ``check-vt-lane``
     - 12.99% (3,135 of 24,135), no other flavour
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

The memory rows are from the lane of the record "Lane memory paths" (``make
place-lane views-lane check-floorplan-lane check-memory-paths eq-lane`` in
``build/pli_lane``), and the lane's Vt and scan rows were run again on it
(``make check-vt-lane scan-shift-lane``). The top's rows are from the
snapshot above, taken before that change, and were not run again.

Tap cells (1,476 in the lane) are set aside from the Vt share because they
carry no logic. The memory figures hold in the functional and MBIST modes
alike, because the mode changes only the select of the input muxes.

Memory paths
------------

The script traces the netlist and takes positions from the DEF and the
macros' LEF. Distance runs in x plus y from the centre of the read pin's
shape to the centre of the register. Buffers and inverters inserted by the
flow are followed through to the registers behind them and counted in the
report, but they are no mux level. A cell right behind the read pin that
drives only register D pins, takes each of those registers' own output on
another input and has no input that depends on ``mbist_en`` is the
register's load enable (the hold mux of ``if (read_q)``, since the kit has
no enable flop). It is counted in the column ``enables`` and is no cell
between.

A mux level is a logic cell between a macro input pin and the nearest net
that does not depend on ``mbist_en``, where the select is the port, its
buffers and its port register ``mbist_en_q``. A single AO22 with a shared
inverted select gives one level. Where synthesis merges the select into the
functional logic, the cells that it merged into count as levels too, so the
figure is an upper bound on the depth that BIST adds.

Before the change of the record "Lane memory paths", synthesis merged the
select into the functional logic (on ``raddr_in[4]`` of ``u_buf_hi`` four
levels of AND3, AO21, AO331 and AO21 cells), and the skip table's capture
registers lay in the walker. The wrappers are now kept whole through
synthesis, and placement holds the capture registers beside the read pins.

The lines of the report::

    memory_paths: macro                  master               read  unused  between  enables  worst um  levels  buffers and inverters
    memory_paths: u_buf_hi.u_macro       fakeregfile_128x64     64       0        0       64      7.43       1        0
    memory_paths: u_buf_lo.u_macro       fakeregfile_128x64     64       0        0       64      7.25       1        0
    memory_paths: u_skip_table.u_macro   fakeram_256x64         64       0        0       64      4.95       1        0
    memory_paths: PASS: read data captured within 15 um with no cell between but the load enables, at most 1 BIST mux level on the inputs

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
   * - ``check-memory-paths-bad-bist``
     - ``memory_paths/bist_read.v``: two proper load enables beside a BIST
       mux in front of a load enable, a hold mux under ``mbist_en``, a load
       enable 31.86 um from its pin and a hold mux that also drives a port
     - all four faults, in five misses, and no miss for the proper enables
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
``check-memory-paths-bad`` fail, so every rule is exercised. Four mutants of
the load-enable rule (no test against ``mbist_en``, enables behind other
logic, no feedback test, enable outputs to other loads) each made one of the
two memory bad targets fail.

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
