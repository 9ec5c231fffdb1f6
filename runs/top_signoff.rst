Top sign-off
============

The final top (record "Top route") was run whole by ``signoff run
signoff/rila_pli.toml --record``, after the lane's passing run (record
"Lane sign-off pass") under ``build/signoff/pli_lane``, which the check
``levels`` reads. A whole run of the top takes about 55 minutes. Most of it
goes to the timing audit of the port budgets (about 35 minutes for each
mode at once) and to the mutants (about 25 minutes).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed
     - Cause and fix
   * - 1, ``--only slack,electrical,clocks,sdc,constrained``
     - stopped after slack
     - hold in shift and capture, -51 ps at 17 endpoints
     - The ring node's tree was 240 ps shorter than the core's, and the
       flow had not seen it. The ring clock is now delayed at its root
       (record "Top route").
   * - 2, whole, stopped after 5 minutes
     - stopped
     - rtl, structure, crossings, equiv, power, ir and gatesim could not
       read the netlist
     - The scan-enable tree gave a buffer and its net one name, which no
       netlist reader takes, so the buffer is now NAME_buffer.
   * - 3, whole
     - SIGNOFF FAIL, 25 passed
     - structure, crossings, sdc, ir
     - Reserved bits of the query command and of a block request needed
       their ``[[allow]]`` entries; the crossings between clk and ring_clk
       and the resets needed their ``[[crossing]]`` entries; the scan
       pins' budget of 0 is refused and is 88.8 ps again; ir is below.
   * - 4, whole, stopped after 12 minutes
     - stopped
     - crossings, one crossing in capture
     - The synchronized core reset's entry now covers every mode.
   * - 5, whole, stopped after 10 minutes
     - stopped
     - electrical, slew at three pins of the test_mode tree (0.42 ns
       against 0.32 ns)
     - The timer gives a net under case analysis no slew, so the flow never
       saw it. The ECO now repairs slew with the mode pins out of case
       analysis (record "Top route").
   * - 6, whole
     - SIGNOFF OPEN, 28 passed
     - ir, pending with its reason marked ``tool:``
     - see below

The last run gave::

    SIGNOFF OPEN rila_pli (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its report is in ``runs/top_signoff_report.txt``, and it wrote the top's
figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and mbist, SS / FF
     - +15.1 / +184.4 ps
   * - Setup slack, shift and capture, SS / FF
     - +3,204.8 / +3,550.5 ps
   * - Hold slack, every mode, SS / FF
     - +25.6 / +8.5 ps
   * - Clock latency and skew at the top's registers
     - 353.4 ps and 32.6 ps
   * - Power at TT, workload
     - 294.9 mW, 282.3 mW of it in the eight lanes
   * - DRC
     - no violation in 201 of the die's 1,003 windows, 146,709 markers in
       rules that stock blocks break too
   * - Mutants
     - 90.0% of all, 80.0% of control logic
   * - Cells
     - 27,477 at the top, 206,573 with the lanes

The lanes are timed here by their Liberty views, so paths inside them are
left out, and the record "Flat timing" times both levels together.

Run 3 passed slack (84 items), DRC (0 violations in 201 of the die's
1,003 windows), LVS, routing, parasitics, gatesim, bench, coverage,
mutants (90.0% of all, 80.0% of control logic), power (294.8 mW, 282.3 of
them in the lanes), levels and the goals. Its report is in
``runs/top_signoff_run3_report.txt``.

Static drop
-----------

The check ``ir`` reads 2.31% on VDD and 2.69% on VSS against the top's
1.5%, at the lanes::

    fail drop/VDD: 2.3143 % (at most 1.5), 16.2 mV at g_lane[5].g_built.u_lane (421.128, 81.54)
    fail drop/VSS: 2.6879 % (at most 1.5), 18.8 mV at g_lane[7].g_built.u_lane (555.336, 81.54)

The command's current file (``ir/VDD.current.csv``) shows how. Each lane's
35.3 mW goes in at the centre of each of its strap pins, 4.2 mA at
y = 81.54 um, the middle of the 159.3 um straps, so the one M8 strap that
crosses there carries a whole lane's current (4.2 mA in each of its
segments at y = 82.19 um). The lane draws its current along its straps, and
the lane's own run measures its drop from the landings.

The project's check ``make check-top-drop`` stands in. It solves the final
top with each lane's supply pins in pieces of 5.4 um, each lane at its
sign-off power and the top's cells at an even activity: 0.524% on VDD and
0.383% on VSS, and 0.964% with the lane's own 0.441%. With the pins kept
whole it reads 2.315% and 2.689%, the command's figures, which
``check-top-drop-bad`` requires. The row stays open in ``signoff/pending``
with its reason marked ``tool:``.
