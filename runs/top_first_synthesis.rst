Top first synthesis
===================

This run checks the top's constraints and size. It is ``make synth-top`` on
the top RTL with ``pli_lane`` as a black box, in the ``func`` mode, with the
same libraries and register policy as the lane.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, the eight lane boxes included
     - 31,794
   * - Flops
     - 6,928
   * - Area, Liberty
     - 4,346.8 um2
   * - SLVT share of standard cells
     - 16.3%
   * - Worst slack, ideal clocks and fan-out wires
     - -23.4 ps (TNS -4,609 ps)
   * - Clock gates kept
     - 1 (``u_merge_gate.u_icg``)

The standard cells alone (31,786) are over the ceiling of 28,000 in the
top's limits, and the 6,928 flops are over the 5,600 that eight chains of
700 allow. Both belong to the top's RTL and are reported to its owners.

The latest paths lie inside the merge network, from
``u_merge.g_leaf[3].u_unit.g_input[0].g_bank[0].u_bank.entry[0][21]`` to
``u_merge.g_leaf[3].u_unit.g_input[1].g_bank[1].u_bank.entry[1][31]`` at
-23.4 ps: a head compare in a leaf unit that selects the word a bank loads.
By synthesis's layout estimate the clock is met with 0 ps to spare, and the
latest path there runs from ``u_core_rst.sync_q`` to ``res_valid`` through
the gate that holds the valid outputs low in reset.

Constraints
-----------

The first version of the constraints bounded ``ring_rst_n`` to 2.0 ns, the
ring budget. Its assertion reaches ``ring_out`` through the synchronizer's
clear and the gating behind it, and ``ring_out`` also has 2.0 ns outside, so
nothing was left inside and the run missed by 365 ps::

    Endpoint ring_out[0], slack -365.0611
    Startpoint ring_rst_n

Each reset is now bounded by one period of its own clock (888.8 ps for
``rst_n``, 4.0 ns for ``ring_rst_n``). The bound counts the output budget
where an assertion reaches a port, which leaves ``ring_out`` 2.0 ns inside.

.. list-table::
   :header-rows: 1

   * - Bound on ``ring_rst_n``
     - Worst slack
     - Worst endpoint
   * - 2.0 ns
     - -365.1 ps
     - ``ring_out[0]``
   * - 4.0 ns, same RTL
     - -28.8 ps
     - a root bank of ``u_merge``

The scan pins have no budget in the specification outside ``shift`` and
``capture``. They are timed there with a tenth of the period outside,
because the wire from the far lanes to the west edge needs most of the
period. The first version gave them half the period, which would have left
the scan outputs of the east lanes no time to cross the strip.

Sign-off's early run
--------------------

``signoff run --early`` on ``build/rila_pli/rila_pli.synth.v`` passed lock,
exceptions, constrained and sdc in all four modes (SIGNOFF PARTIAL), with
the lane's views from the placement record as its macro. It was run with a
configuration of the build folder, which gave ``BUFx4_ASAP7_75t_L`` and
10 fF for every port, the scan ports 88.8 ps in ``func`` and ``mbist``, and
3.0 ns to every port in ``shift`` and ``capture``. Without driver and load
entries the sdc check failed on every port.

Not checked here
----------------

The lane boxes had no timing view in this run, so synthesis guessed their
port times, and paths into and out of the lanes are estimates. No layout of
the top was made.
