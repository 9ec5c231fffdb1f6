Runs
====

Slack is at the slow corner with 5% derates and 27 ps of setup uncertainty,
in the ``func`` mode. Placed runs have ideal clocks and estimated wires.
Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Lane first synthesis
     - Synthesis
     - -11.7
     - -71.4
     - not timed
     - n/a
     - n/a
     - 4,100.6
   * - Lane later synthesis
     - Synthesis
     - -35.5
     - -533.3
     - not timed
     - n/a
     - n/a
     - 4,103.7
   * - Lane placement, first synthesis
     - Detailed placement
     - +13.7
     - 0
     - +6.4
     - not run
     - not run
     - 4,634
   * - Lane placement, later synthesis
     - Detailed placement
     - +20.4
     - 0
     - +3.5
     - not run
     - not run
     - 4,639
   * - Top first synthesis, ``ring_rst_n`` bound 2.0 ns
     - Synthesis
     - -365.1
     - -13,131.9
     - not timed
     - n/a
     - n/a
     - 4,269.1
   * - Top first synthesis, ``ring_rst_n`` bound 4.0 ns
     - Synthesis
     - -28.8
     - -7,290.9
     - not timed
     - n/a
     - n/a
     - 4,269.1
   * - Top synthesis, later RTL
     - Synthesis
     - -23.4
     - -4,609.4
     - not timed
     - n/a
     - n/a
     - 4,346.8

Synthesis slack is by ideal clocks and fan-out wires, and synthesis does not
time hold. The records "Lane first synthesis", "Lane placement" and "Top
first synthesis" describe these runs.
