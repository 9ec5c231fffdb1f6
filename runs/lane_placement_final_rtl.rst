Lane placement on the final RTL
===============================

This run takes the lane of the final RTL through placement and rebuilds its
views for the top. It is ``make place-lane views-lane check-floorplan-lane
eq-lane`` from a clean build folder, at the slow corner with 5% derates, 10%
on the macros, 27 ps of setup uncertainty and ideal clocks, with every flop
swapped for its scan twin and stitched into eight chains.

Synthesis gave 21,316 cells, 4,639 flops and 4,382.8 um2, and a worst
slack of -25.5 ps by ideal clocks and fan-out wires (``build/pli_lane/
synth_results.txt``).

Outline
-------

On the outline of the first synthesis (1,005 sites, 55.35 x 152.82 um) the
placed lane met timing (+19.0 ps) but failed its floorplan check::

    FAIL utilization: 59.6% of cells and macros over the core (3642 + 1264 of 8235 um2; taps 43 um2), target 54 +- 2.5

The placed cells and macros take 4,906 um2. At 54% the core would need
1,109 sites (59.89 um), and eight lanes that wide would take the strip to
about 620 um, a ratio of 3.96, beyond the 3.8 that the top's floorplan check
allows. The core is therefore 1,080 sites (58.32 um) by 562 rows, which puts
the lane at 55.5%, inside its band with 1 point to spare. With the 0.54 um
margin the lane is 59.40 x 152.82 um. The top keeps its ratio by narrower
channels and west-end region (see the record "Top placement").

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,005 sites
     - 1,080 sites
   * - Worst setup slack, ``func`` and ``mbist``
     - +19.0 ps
     - +50.2 ps
   * - Worst setup slack, ``shift`` and ``capture``
     - +6,707.9 ps
     - +6,745.1 ps
   * - Worst hold slack, every mode, ideal clocks
     - +4.2 ps
     - +6.4 ps
   * - Utilization, cells and macros over the core
     - 59.6% (fails)
     - 55.5%
   * - Design area, taps and macros included
     - 4,949 um2
     - 4,955 um2
   * - SLVT share of standard cells, taps excluded
     - not counted
     - 14.4% (3,297 of 22,960)
   * - Scan chains
     - 8 of 579 or 580 flops
     - 8 of 579 or 580 flops
   * - Equivalence with the RTL (``scan_en`` held at 0)
     - Equivalent
     - Equivalent

The lines of ``build/pli_lane/reports/placed.timing.rpt`` at 1,080 sites::

    worst slack max 50.22
    worst slack min 6.35
    u_decoder.job_offset[30]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)  832.40  782.18   50.22 (MET)
    scan_out[7] (output)                  284.10  227.86   56.24 (MET)

The worst path runs from ``u_walker.count_q[19]`` to
``u_decoder.job_offset[30]``. The ends of the scan chains, which were the
worst endpoints of the earlier lane, now meet with 56.2 ps. Placement added
337 input and 137 output port buffers and 4 repair buffers, and left no slew,
load or fanout violation (``placed.limits.rpt`` is empty).

The views (``views/pli_lane.lef`` and the slow, typical and fast Liberty
models) were written from this placed lane before the top was placed.
``make early-lane`` passed lock, placement, exceptions, constrained and sdc
on the placed DEF (SIGNOFF PARTIAL), and ``make check-place-bad`` and
``make check-floorplan-bad`` still stop on each of their bad cases after the
change to the constraint check described in "Top placement".

The picture ``runs/pli_lane_placed.png`` was drawn from
``build/pli_lane/pli_lane.placed.def`` by ``flow/pli_lane/picture.tcl``
(openroad with ``QT_QPA_PLATFORM=offscreen``) and reduced to 16 colours.

Not run
-------

No clock tree, routing or extraction was run, so hold, skew and the
macros' hold at their pins are not judged yet. Two clean runs gave the same
+50.2 ps, but the record "Lane placement" showed the timing-driven placement
moving the worst slack by some 30 ps with the constraints it reads, so a
margin of that size should stay.
