Top static drop at the landings
===============================

The two levels did not model the same supply boundary. The lane's own run
is fed only at the points where the top's M8 straps land on its M5 straps
(the ``[power]`` sources that ``scripts/lane_sources.py`` writes), so it
already holds the drop from each landing along the lane's straps to its
cells. The lane's abstract, however, gave each supply strap as one pin over
the lane's whole height. The sign-off command puts a block's current at the
centre of each of its pin shapes, so at the top the M8 strap that crosses
the middle of the lanes carried what each lane draws through all of its
landings, and the top read 2.31% VDD and 2.69% VSS.

Fix
---

The abstract's supply pins are now the landing pads themselves, 0.312 x
0.544 um on M5, one for each of the 213 landings of each net, and the rest
of each strap lies under the abstract's M5 obstruction. ``views.tcl`` writes
the abstract with whole straps (``pli_lane.abstract.lef``), and
``lane_sources.py lef`` cuts it to pads at the lane's sign-off sources.
``lane_sources.py check`` holds the sources to the top's layout, every lane
(upright or mirrored) to the same landings in its own frame, and every
landing via's M5 enclosure to a pad of its net; ``make lane-sources-bad``
shows the whole straps failing. The top's supply grid builds its stacks
where its M8 straps cross the pads, which are the points where it landed
before: the top rebuilt on the pads has the same 3,409 landing vias, its
thinning step removed none, and its layout differs from the one before only
in one resized buffer and the ends of two M8 straps.

The project's own check (``make check-top-drop``) had stood in for the
command. With the pads it read 1.96%, because it had read Liberty and the
constraints, and the solver then added the timer's own estimate of the
top's cells (78 mW) to the powers that the check gave. It now takes the top
sign-off run's power table (``power/instances.tsv``, 12.65 mW for the top's
own cells), reads no Liberty, and places one load at each lane pad with
1/213 of the lane's 35.29 mW on its net, in the session only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Lane pins
     - Sign-off command, VDD / VSS
     - ``make check-top-drop``, VDD / VSS
   * - Before (record "Top sign-off")
     - 11 whole straps a net
     - 2.31% / 2.69% (fail)
     - 0.52% / 0.38%, pins in 5.4 um pieces, top cells at an even
       activity of 0.2
   * - After, on the same top layout (``signoff run signoff/rila_pli.toml
       --only ir``)
     - 213 pads a net
     - 0.727% / 0.506% (pass)
     - 0.727% / 0.506% (pass)
   * - Clean-checkout ``make signoff`` at 74422aa (record "Clean-checkout
       sign-off")
     - 213 pads a net
     - 0.727% / 0.506% (pass)
     - 0.727% / 0.506% (pass)
   * - After, whole straps as a bad case (``make check-top-drop-bad``)
     - 11 whole straps a net
     - not run
     - 2.314% / 2.688% (fail, as it must)

The worst points of both solves are two clock buffers of the top's spine
and channels: ``clkbuf_2_0__f_clk`` at (389.5, 20.5) um, 5.09 mV, and
``clkbuf_1_1__f_clk`` at (456.7, 1.9) um, 3.54 mV. Node by node the two
voltage files agree within 1 uV, except in the strip west of lane 0, where
the own check reads up to 0.38 mV less drop: the DEF's supply pins there
also hold small M1, M2 and M8 shapes at the die's edge, which the solver of
the own check feeds from and the command does not. A copy of the layout with
those shapes taken out matched the command within 1 uV everywhere. The
worst landing pad drops 0.88 mV (VDD) and 0.94 mV (VSS). Added to the lane's
own 0.44%, fed at those pads, the levels come to 1.17% against the 2% that
they share.

What is not covered
-------------------

The lane's current is split evenly over its pads. In both solves the lane's
own terminal still ties its pads together; with the pads left untied, the
worst VSS landing rose from 0.94 to 1.98 mV and the worst cell stayed at
0.728% / 0.506%. The lane's real split follows its cells and macros, which
the lane's own run models and the top's does not. The SRAM views give
typical power only, so both levels' drops are estimates.
