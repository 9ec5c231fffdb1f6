Lane sign-off pass
==================

The routed lane of the RTL freeze was run whole by ``signoff run
signoff/pli_lane.toml --record`` (folder ``build/signoff/pli_lane``), and
the command gave::

    SIGNOFF PASS pli_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run also wrote the lane's figures into ``runs/signoff.csv`` as the
first baseline of the check ``record``. The report's lines are in
``runs/lane_signoff_pass_report.txt``. The run took about 14 minutes with
a top layout running beside it.

Changes since the first run
---------------------------

The first whole run (record "Lane sign-off") was open on three checks.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause and fix
     - This run
   * - ir
     - 1.14% at the register files' supply pins
     - 0.312 um straps, and the top lands every 5.4 um over the macro
       column (record "Lane supply straps and landings")
     - 0.434% on VDD, 0.441% on VSS
   * - gatesim
     - planted faults missed, an assertion and ``ring_out`` failed from
       random starts
     - the bench's reset edge at power-on, the assertions off before the
       first reset, the models' paths compared without the flattener's
       prefix
     - 20 of 20 items pass, all runs from every start
   * - record
     - no baseline
     - this run's ``--record``
     - written

The lane was also made taller and narrower for 54% utilization and the
strip's ratio of 3.6, and the drivers of the macro inputs are held in the
repairs after the clock tree, which had rebuilt two skip-table address muxes
as two levels of gates (found by ``make check-memory-paths`` on the routed
netlist).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and mbist, SS / TT / FF
     - +44.1 / +144.4 / +173.6 ps
   * - Hold slack, every mode, SS / TT / FF
     - +23.2 / +13.7 / +7.3 ps
   * - Clock latency and skew at the registers
     - 184.6 ps and 10.5 ps
   * - Power at TT, workload
     - 35.3 mW (25.5 mW in the macros' stated figures)
   * - Static drop, fed at the top's 213 landings a net
     - 0.441% (3.08 mV)
   * - Utilization as sign-off counts it, the tree and repair included
     - 56.0% (54.0% placed)
   * - DRC and routing
     - no violation, 36,591 markers in rules that stock blocks break too
   * - Mutants
     - 86.7% of all, 90.0% of control logic

The macro views have typical timing only and their power is only what
Liberty and ``power.macro_mw`` state, so the slack and drop figures that
involve them are estimates, as the report notes.
