Flat timing
===========

``make flat-timing`` timed the final top with its eight lanes flat, in
every mode at the slow (SS) and fast (FF) corners, one session each, on 4
threads (24 s for the eight sessions). Each session read both levels'
sign-off netlists (``layout/final.v``) and extracted parasitics
(``parasitics/SS.spef`` and ``FF.spef``) from ``build/signoff/rila_pli``
and ``build/signoff/pli_lane``, the lane's once for each of the eight
instances by its path, and the top's constraints of the mode with the
clocks propagated. Every loaded net was annotated, and all 477 connected
lane ports had their nets in the lane's parasitics.

The table is ``runs/flat_timing.csv``, which ``scripts/flat_summary.py``
wrote:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Violating endpoints
   * - func
     - SS
     - +36.7
     - +23.2
     - 0
   * - func
     - FF
     - +206.6
     - +7.3
     - 0
   * - mbist
     - SS
     - +36.7
     - +23.2
     - 0
   * - mbist
     - FF
     - +206.6
     - +7.3
     - 0
   * - shift
     - SS
     - +3,232.4
     - +23.2
     - 0
   * - shift
     - FF
     - +3,548.1
     - +7.3
     - 0
   * - capture
     - SS
     - +3,232.4
     - +23.2
     - 0
   * - capture
     - FF
     - +3,548.1
     - +7.3
     - 0

TNS is 0 in every session. The worst setup path at SS runs inside the
top, from ``u_merge.u_root.g_input[0].u_bank.head_id[3][14]`` to
``u_merge.u_output.beat_keys[173]``. The worst hold paths are inside the
lanes, from ``u_fill.beat_data[601]`` to ``u_fill.beat_last[1]``: +23.2 ps
at SS in lanes 1, 3 and 6, and +7.3 ps at FF in lane 5. The lane's own
sign-off run gives the same +23.2 ps and +7.3 ps, so the lanes lose no
hold margin in the top.

The sessions ran in the layout tool. Its helper for the mean clock arrival,
which the constraints use for the port budgets, took a reference register
19 ps earlier in clock latency than sign-off's on the lane alone, so port
paths can differ from sign-off's by about 20 ps (``tools/README.rst``).
Register-to-register paths agreed with the lane's sign-off run. The
parasitics are those of the top's sign-off run in ``build/signoff/rila_pli``,
on the same layout as the record "Top sign-off".
