Lane placement
==============

This run takes the lane through global placement with scan flops in place.
It is ``make synth-lane place-lane views-lane eq-lane check-floorplan-lane``
on the netlist of the later synthesis in the first synthesis record, at the
slow corner with 5% derates, 10% on the macros and 27 ps of setup
uncertainty, and with ideal clocks (no tree yet).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func`` and ``mbist``
     - +20.4 ps (target: -44 ps or better)
   * - Worst setup slack, ``shift`` and ``capture``
     - +6,709.3 ps
   * - Worst hold slack, every mode, ideal clocks
     - +3.5 ps
   * - Utilization, cells and macros over the core
     - 55.8% (target 54 +- 2.5)
   * - Design area, taps included
     - 4,639 um2
   * - SLVT share of standard cells
     - 10.6% (2,269 of 21,401)
   * - Scan chains
     - 8 of 545 or 546 flops
   * - Equivalence with the RTL (``scan_en`` held at 0)
     - Equivalent

The lines of ``build/pli_lane/reports/placed.timing.rpt``::

    worst slack max 20.36
    worst slack min 3.50
    scan_out[6] (output)                  284.10  263.74   20.36 (MET)
    scan_out[7] (output)                  284.10  259.58   24.52 (MET)
    u_head.next_id[223]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  824.86  770.72   54.13 (MET)

The worst endpoints are the ends of chains 6 and 7. Their last flops lie in
the northern bands, and ``scan_out`` is on the south edge, so these paths
cross the lane within the 311 ps that the 577.7 ps budget leaves inside.
The worst path between registers ends at ``u_head.next_id[223]`` with
54.1 ps to spare. The decoder paths that missed by up to 35.5 ps in
synthesis met here once the timing-driven placement had sized them. An
earlier placement of the first synthesis reached +13.7 ps, also at the end
of a chain.

The placement added 337 input and 137 output port buffers (BUFx3) and seven
repair buffers, which took utilization from 54% planned to 55.8%.

Checks that stop the flow
-------------------------

``make check-place-bad`` runs each check of ``place-lane`` on a bad case of
``tests/cases/place_checks`` and passes only if every case stops:

.. list-table::
   :header-rows: 1

   * - Bad case
     - What stopped it
   * - ``unmatched.sdc``: a false path from port ``cand_idx*``, which the
       lane lacks
     - A warning that the port was not found, then "layout: a constraint
       matches nothing"
   * - ``unconstrained.sdc``: the candidate inputs' delays removed
     - ``check: constraints: There are 36 unconstrained endpoints.``
   * - ``macro_overlap.tcl``: the low buffer half moved onto the skip table
       and unfixed
     - ``check: macros u_skip_table.u_macro and u_buf_lo.u_macro overlap``
       and ``is PLACED, not fixed``
   * - ``open_supply.tcl``: one scan flop taken off VDD and VSS
     - ``check: supplies: 2 faults``

The supply check also stopped the first version of the flow, whose
floorplan swapped in the scan flops without ``global_connect``
(``check: supplies: 6788 faults``). ``global_connect`` now follows every
step that adds cells. The two database cases call the checks on the placed
lane directly rather than through the whole target.

``make check-floorplan-bad`` runs the floorplan check on the hand-written
bad placement in ``tests/cases/check_floorplan_bad`` and shows it failing on
utilization, macro orientation, keep-outs, pin sides, pin groups and
unstitched chains.

Sign-off's early run
--------------------

``signoff run --early`` on ``build/pli_lane/pli_lane.placed.def`` passed
lock, placement (taps), exceptions, constrained and sdc in all four modes
(SIGNOFF PARTIAL). It was run with a configuration of the build folder,
because the project's own was not written yet. Without ``[[timing.port]]``
entries the sdc check failed on every port. With one entry for ``func`` and
``mbist`` (``input_ns`` and ``output_ns`` of [0, 0.5777]) and one for
``shift`` and ``capture`` ([0, 3.0]), each with driver ``BUFx4_ASAP7_75t_L``
and ``load_ff`` 4, it passed.

Not run
-------

No clock tree, routing or extraction was run, so hold, clock skew and the
macros' 50 ps of hold at their pins are not judged yet. The shift paths
between chain neighbours meet hold only with ideal clocks here. The same
netlist placed with the candidate budget left out reached -15.4 ps, so the
timing-driven placement moves the worst slack by some 30 ps, and a margin of
that size should stay.
