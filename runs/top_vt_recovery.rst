Top Vt recovery
===============

These runs bring the top's SLVT share under the 28% that a level may hold.
Each is ``make place-top check-vt-top`` on the same top synthesis, with the
lane views of the record "Lane memory paths", the top's chains stitched as
in the record "Top scan chains", at the slow corner in the ``func`` mode with
ideal clocks.

Cause
-----

With its chains stitched, the placed top held 32.76% SLVT cells (14,494 of
44,239), against 26.4% in the record "Top placement" and 18.6% in its
synthesis. The setup repair after placement reaches for SLVT cells first,
and the share moved between 17% and 33% with small changes of the flow, so
the repair needs a bound of its own rather than luck::

    vt_share: rila_pli.placed.def: 44239 logic cells, LVT 29745, SLVT 14494 (32.76%), other 0
    vt_share: FAIL rila_pli.placed.def: SLVT share 32.76% over 28%

Fix
---

After the setup repair the flow now gives the spare slack back
(``repair_timing -recover_power``), which turns every cell that can be LVT
back to LVT, and then repairs setup a second time toward a margin for the
wires that routing adds. Any share of paths above zero gave the same
result, so the share is set to 100.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at placement
     - Setup on global routes
     - Hold, ideal clocks
     - SLVT share
   * - Chains stitched, no recovery
     - +37.0 ps
     - -0.4 ps
     - +28.5 ps
     - 32.76%
   * - Recovery alone
     - +17.9 ps
     - -97.5 ps
     - +28.6 ps
     - 9.72%
   * - Recovery, second repair to 40 ps
     - +37.1 ps
     - -58.7 ps
     - +28.6 ps
     - 21.91%
   * - Recovery, second repair to 80 ps
     - +53.7 ps
     - -35.5 ps
     - +28.6 ps
     - 24.24%

The flow keeps the last. It trades 35 ps on the global-route estimate for a
share within the limit. The global-route figure moved by tens of
picoseconds between runs of nearly the same netlist (records "Top
placement" and "Top scan chains"), so it is a guide, and the top's clock
tree and routing, which have not run, will decide it.
