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
     - -19.8
     - +23.2
     - 2
   * - func
     - FF
     - +142.8
     - +7.3
     - 0
   * - mbist
     - SS
     - -19.8
     - +23.2
     - 2
   * - mbist
     - FF
     - +142.8
     - +7.3
     - 0
   * - shift
     - SS
     - +3,204.2
     - +23.2
     - 0
   * - shift
     - FF
     - +3,550.2
     - +7.3
     - 0
   * - capture
     - SS
     - +3,204.2
     - +23.2
     - 0
   * - capture
     - FF
     - +3,550.2
     - +7.3
     - 0

The check fails on two output ports in func and mbist at SS: ``res_valid``
at -19.8 ps, from ``u_core_rst.sync_q`` through the reset gate of the
output, and ``res_id[10]`` at -8.8 ps (TNS -28.6 ps). Both are port paths.
Their budgets count from the mean clock arrival, and with the lanes flat
the helper that the constraints use takes every register of the engine,
and chose a lane register as its reference (``g_lane[3]...
u_fill.beat_data[376]``), some 18 ps earlier than the top's own registers.
Sign-off's top run counts from a top register (``u_fill_dist.beat_data[45]``)
and gives ``res_valid`` +55.2 ps. Every register-to-register path passes,
and so does every other mode and corner. The miss stands in
``signoff/pending``. An earlier run, on the layout whose scan pins had no
time outside, gave +36.7 ps at SS.

The worst hold paths are inside the lanes, from ``u_fill.beat_data[601]``
to ``u_fill.beat_last[1]``: +23.2 ps at SS and +7.3 ps at FF. The lane's
own sign-off run gives the same +23.2 ps and +7.3 ps, so the lanes lose no
hold margin in the top.

The sessions ran in the layout tool. Its helper for the mean clock arrival,
which the constraints use for the port budgets, took a reference register
19 ps earlier in clock latency than sign-off's on the lane alone, so port
paths can differ from sign-off's by about 20 ps (``tools/README.rst``).
Register-to-register paths agreed with the lane's sign-off run. The
parasitics are those of the top's sign-off run in ``build/signoff/rila_pli``,
on the same layout as the record "Top sign-off".
