Own checks of the changed top (release 1.1)
===========================================

Release 1.1 adds the core register ``QUERIES_DONE`` (16 flops in
``u_ring_regs`` and its read path) as a functional ECO on the routed top of
1.0. The lanes are not touched, so every check reads 1.0's routed lane, its
views and its sign-off run (``build/pli_lane/``, ``build/signoff/pli_lane/``)
as they are. ``eco/queries_done/checks.mk`` runs 1.0's own checks and
hand-off rules on the changed top in ``ECO_DIR`` (``build/rila_pli_eco1``)
and its sign-off run in ``ECO_SIGNOFF_RUN``
(``build/signoff/rila_pli_eco1``). Outputs go to ``build/eco1_checks/``, and
the hand-off views to ``$(ECO_DIR)/handoff``. Every layout session runs at 4
threads.

``make eco-checks`` runs the steps of ``ECO_SIGNOFF_STEPS`` through
``scripts/ci_steps.sh`` and counts them. ``ECO_CI_STEPS`` holds the two
steps that need only the patched sources: ``eco-four-state-rtl`` and
``eco-four-state-bad``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``eco-flat-timing``
     - ``flat-timing`` with ``FLAT_TOP_OUT`` set to the ECO's sign-off run,
       four modes at SS and FF
   * - ``eco-check-ir-sum``
     - ``check-ir-sum`` with ``IR_SUM_TOP`` set to the ECO's sign-off run
   * - ``eco-check-top-drop``, ``eco-check-top-drop-bad``
     - ``check-top-drop`` and its bad case on the ECO's final DEF and the
       power table of its sign-off run
   * - ``eco-four-state``, ``eco-four-state-bad``
     - the four-state ``resets`` run on the patched RTL and bench, alone
       and around the eight routed lanes, and two bad copies (below)
   * - ``eco-check-floorplan-top``
     - ``scripts/check_top_floorplan.tcl`` on the ECO's final DEF
   * - ``eco-check-memory-paths``
     - ``check-memory-paths`` on the routed lane
   * - ``eco-check-vt-top``
     - ``check-vt-top`` on the ECO's final DEF with eight routed lanes
   * - ``eco-scan-shift-top``, ``eco-scan-shift-plain-bad``
     - ``scan-shift-top`` on the ECO's final netlist, which must pass
       through 72 chains with at most 4 flops without scan
   * - ``eco-handoff``, ``eco-handoff-lef-bad``, ``eco-handoff-ports-bad``
     - ``handoff`` and its bad cases with the ECO's final top in place of
       1.0's
   * - ``eco-budget-table``
     - ``scripts/budget_table.py`` with the flat sessions of
       ``eco-flat-timing``, written to ``build/eco1_checks/``
   * - ``eco-cell-breakdown``
     - ``scripts/cell_breakdown.py`` on the ECO's final DEF, not in the step
       lists (below)

The memory-path check reads the kit's LEF alone and stops on the top
(``cannot run: no LEF view of pli_lane``). Every memory sits in the lane,
so the step runs on the routed lane, as 1.0's sign-off does.

The scan-shift script counts flops without scan but does not fail on them,
so a flop that the ECO adds without scan would shift through. The step
holds the count to 1.0's 4, the reset synchronizers' ``DFFASRHQNx1``
flops, and its bad case must fail against 3 and against 71 chains.

The ECO's own four-state bad case deletes the reset of ``queries_done_q``
in a copy of ``pli_ring_regs.sv``. It must fail with ``ring_out is
unknown`` and ``QUERIES_DONE reads 0, the host accepted``. The other copy
takes the reset off the result buffer's data bits, as 1.0's
``four-state-bad`` does.

Runs
----

Three sets of inputs were checked. Each figure below names its run.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Command
   * - Stand-in
     - copies of 1.0's final top in ``build/eco1_standin`` (final DEF
       ``29b72dbe...``), the sign-off folder ``build/signoff/rila_pli``,
       and the sources patched as at 18:44
     - ``make eco-checks ECO_DIR=build/eco1_standin
       ECO_SIGNOFF_RUN=build/signoff/rila_pli
       ECO_CHECKS_DIR=build/eco1_standin_checks``, then
       ``eco-cell-breakdown``
   * - Interim ECO
     - the ECO of 18:20 (final DEF ``cee574c9...``) and its sign-off run,
       which stopped without ``report.json``
     - the steps that need no sign-off report, and ``make flat-timing``
       on the partial sign-off folder
   * - ECO
     - the ECO of 18:56 (final DEF ``c445e7ec...``) and its sign-off run
       of 19:01, whose ``report.json`` names the same DEF
     - ``make eco-checks``, then ``make eco-cell-breakdown``

The stand-in's sign-off folder is not the signed-off run of 1.0. It is an
OPEN run of 07:33 on an earlier final DEF, whose drop at the top
(2.314% VDD, 2.688% VSS) is the figure of the lane's whole straps, so
``eco-check-ir-sum`` fails on the stand-in. The other stand-in figures equal
those of 1.0's record "Clean-checkout sign-off".

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Stand-in
     - ECO
   * - ``eco-flat-timing``
     - PASS, func and mbist +12.5 ps setup at SS, +7.3 ps hold at FF
       (67 s)
     - PASS, func and mbist +5.0 ps setup at SS, +7.3 ps hold at FF
       (107 s)
   * - ``eco-check-ir-sum``
     - FAIL, VDD 0.434% + 2.314% = 2.748%, VSS 0.441% + 2.688% = 3.129%
       (0 s)
     - PASS, VDD 0.434% + 0.727% = 1.161%, VSS 0.441% + 0.502% = 0.942%
       (1 s)
   * - ``eco-check-top-drop``
     - PASS, 0.727% VDD, 0.506% VSS (93 s)
     - PASS, 0.731% VDD (5.12 mV), 0.506% VSS, 1.171% with the lane's
       0.441% (138 s)
   * - ``eco-check-top-drop-bad``
     - fails as it must, 2.688% (83 s)
     - fails as it must, 2.314% VDD, 2.688% VSS (130 s)
   * - ``eco-four-state``
     - PASS on the RTL and around the routed lanes, 25,924 cycles (6 s)
     - PASS on the RTL and around the routed lanes, 25,924 cycles (11 s)
   * - ``eco-four-state-bad``
     - both copies fail as they must (4 s)
     - both copies fail as they must (6 s)
   * - ``eco-check-floorplan-top``
     - PASS, strip 586.710 x 163.080 um, aspect 3.60, channels 7.998 um
       (12 s)
     - PASS, the same figures (15 s)
   * - ``eco-check-memory-paths``
     - PASS on the routed lane (3 s)
     - PASS on the routed lane (4 s)
   * - ``eco-check-vt-top``
     - PASS, top 26.65% (12,892 of 48,373), flat 8.95% (3 s)
     - PASS, top 26.69% (12,945 of 48,499), flat 8.97% (5 s)
   * - ``eco-scan-shift-top``
     - PASS, 72 chains, 5,417 scan flops, 4 without scan (9 s)
     - PASS, 72 chains, 5,433 scan flops, 4 without scan (12 s)
   * - ``eco-scan-shift-plain-bad``
     - fails as it must (0 s)
     - fails as it must (1 s)
   * - ``eco-handoff``
     - PASS, 40 of 40 arcs within 3 ps at each corner (17 s)
     - PASS, 40 of 40 arcs within 3 ps at each corner, 0 apart (27 s)
   * - ``eco-handoff-lef-bad``, ``eco-handoff-ports-bad``
     - fail as they must (0 s, 1 s)
     - fail as they must (0 s, 1 s)
   * - ``eco-budget-table``
     - written, 15 port groups (1 s)
     - written, 15 port groups (1 s)
   * - ``eco-cell-breakdown``
     - written, every cell in one class (2 s)
     - FAIL, 410 cells ``eco1_*`` fall into no class (2 s)

The whole stand-in set took 298 s ("14 passed, 1 failed"), and the ECO's
459 s ("15 passed, 0 failed"). The ECO's inputs had the same hashes before
and after its run. Its sign-off run itself ended ``SIGNOFF FAIL`` on
``levels`` alone (``pli_lane: no run of its own has judged this GDS``),
which these steps do not read.

The flat sessions of the ECO, setup and hold WNS in ps, with no violating
endpoint:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func, mbist
     - +5.0
     - +23.2
     - +160.4
     - +7.3
   * - shift, capture
     - +3,223.9
     - +23.2
     - +3,561.3
     - +7.3

The worst setup path at SS is now the ``res_valid`` output from
``u_core_rst.sync_q``, +5.0 ps, where the stand-in's was the
``fill_valid`` input at +12.5 ps. The ECO takes ``res_valid`` into
``query_done``, so the port's net carries one more load.

Findings
--------

The interim ECO of 18:20 failed the four-state run on the RTL and around
the routed lanes, with no unknown output but with bench failures::

    four_state: FAIL bench: resets cycle 8073: first read frame of QUERIES_DONE answered status 1 with data 0000, not Retry
    four_state: FAIL bench: resets cycle 8073: rst_n alone in mid-traffic, round 0: QUERIES_DONE reads 0, the host accepted 5 res_last beats

The ring node answered address 07 itself, as an unused address, because
``is_core`` in ``pli_ring_node.sv`` ended at ``REG_LANES``. A scratch copy
with ``is_core`` ending at ``REG_QUERIES_DONE`` passed both runs. The RTL
patch of 18:44 makes the same change, and the ECO of 18:56 passes.

The interim ECO's flat timing missed setup at SS in func and mbist by
6.9 ps at one endpoint, the ``res_valid`` output from
``u_core_rst.sync_q``. The ECO adds a load to ``res_valid``
(``query_done``). The other six sessions passed. These figures are of the
interim ECO only.

``scripts/cell_breakdown.py`` matches every cell by name with one
synthesized netlist. The changed top keeps 1.0's cells under 1.0's names and
adds the ECO's cells under the prefix ``eco1_``, so neither synthesis
classifies all of them (410 cells of the ECO left with 1.0's synthesis).
The script cannot serve the changed top without a change of its own, so
``eco-cell-breakdown`` is left out of both step lists.

Not run or unchecked
--------------------

This record's runs used ``make eco-checks``; the ``signoff`` and ``ci``
targets run the same step lists, and their record is "Clean-checkout
sign-off of release 1.1". ``eco-check-ir-sum`` has no stand-in pass, as
explained above. 1.0's generic bad cases (``flat-timing-bad``, ``check-ir-sum-bad``,
``check-vt-bad``, ``scan-shift-bad``, ``check-memory-paths-bad``,
``check-floorplan-top-bad``) read only case files and were not run again.
