Top placement
=============

These runs take the top of the final RTL through placement. Each is ``make
place-top check-floorplan-top`` on the top synthesis (27,505 cells and 5,421
flops with the lanes as black boxes, -29.8 ps by ideal clocks), with the
lane's views rebuilt from the placed lane of the record "Lane placement on
the final RTL". Timing is at the slow corner in the ``func`` mode, with 5%
derates, 27 ps of setup uncertainty and ideal clocks. After placement the
flow routes the top globally to estimate congestion and the timing on those
routes.

Cause
-----

The first top flow placed the cells with a timing-driven global placement,
buffered the ports, repaired slew and load and legalized, with no setup
repair. On the final RTL it reached -163.2 ps, and all the worst endpoints
lay inside the merge network and the candidate tree::

    u_merge.g_leaf[1].u_unit.g_input[1].u_bank.g_slot[0].g_tail.tail_id[0][29]$_DFFE_PP_/D ... -204.60 (VIOLATED)
    u_cand_tree.tree_mid_max[0][16]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  846.37 1039.70 -193.33 (VIOLATED)

(these lines are from the same flow on the lane's older outline, where the
spine runs from 261.5 to 321.5 um). The register positions show why. The
leaf units of the merge network stood 60 to 130 um west and east of the
spine, in the channels beside it (``g_leaf[0]`` from x = 132 to 199 um,
``g_leaf[3]`` from 379 to 448 um), ``g_middle[0]`` straddled the spine's
west edge, and the candidate tree's input registers were spread from x = 70
to 509 um. The placer pulls each leaf toward the stream pins of its two
lanes, and only the channels have rows near them. The paths between units
then ran out to the channels and back: the worst, from
``u_merge.g_middle[0]`` to ``u_merge.g_leaf[1]``, had 531 ps of logic,
181 ps in buffers and 300 ps of wire over 463 um between registers 60 um
apart, and the candidate tree's worst had 304 ps of wire between registers
211 um apart. They are wire, on top of logic that synthesis left at -29.8 ps.
The channels next to the spine filled to 45-51%, while the spine's south
half stayed empty, because nothing placed there pulls on it.

The merge paths are long in logic too. In synthesis the worst runs from
``u_merge.g_middle[0].u_unit.g_input[0].u_bank.head_id[3][31]`` to
``u_merge.g_leaf[0].u_unit.g_input[1].u_bank.head_id[0][7]`` through 19
cells. The middle units count this cycle's pops as space (``POP_SPACE`` in
``pli_merge_net.sv``), so a middle unit's head compare decides its fire,
its free slots and its ready to the leaf, and the leaf's fire then drives the
load enables of its head and tail registers (nets of fanout 35, 56 and 32).
It meets after the fixes below, so no RTL change is asked for, but it is the
first place to look when the merge network grows.

Fixes
-----

Every register but those of the ring node and its reset synchronizer, and
the logic cone that feeds each, is put in a region over the spine's rows for
global placement (27,007 cells). The region is released before the ports are
buffered, because the placer and the legalizer keep cells that are not
members out of it, and a port or repair buffer is never a member. Held to
the end, the region sent those buffers into the channels and the port paths
missed by 57 ps. A setup repair (``repair_timing -setup``) now follows the
slew and load repair, hold being left for the clock tree. A database is
written after global placement (``steps/global_placed.odb``) and after the
setup repair (``steps/setup_repaired.odb``).

The top's flops are now swapped for scan flops at the end of the floorplan,
as in the lane. Their chains were not stitched in these runs, so their 5,417 SI pins
are open. The constraint check counts them and leaves them out, and it still
fails on any other unconstrained endpoint: with the ``qcmd`` budget taken
out of the constraints it reported 5,418 endpoints and stopped with one
fault.

To keep the strip within a ratio of 3.8 with the wider lane, the channels
are 8 um and the west-end region 5 um, against 10 um before. The
strip is 590.598 x 156.600 um (ratio 3.77), with the spine's rows from
267.7 to 325.6 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First flow
     - Region and setup repair
   * - Worst setup slack at placement
     - -163.2 ps
     - +40.9 ps
   * - Total negative slack at placement
     - -30,089.9 ps
     - 0
   * - Worst hold slack, ideal clocks
     - +20.1 ps
     - +31.3 ps
   * - Worst setup slack on global routes
     - -209.0 ps
     - -85.5 ps
   * - Flops
     - plain
     - scan, chains open
   * - Cell and tap area outside the lanes
     - 6,071.9 um2
     - 7,136.7 um2
   * - Spine use (cells over rows)
     - 44.2%
     - 59.3%
   * - Channels beside the spine
     - 51.0% and 46.0%
     - 41.3% and 41.2%
   * - SLVT share of standard cells, taps excluded
     - not counted
     - 26.4% (12,111 of 45,889)
   * - Global route: wire, share of the die over 100%
     - 881,277 um, 2.3%
     - 1,140,886 um, 5.4%

Both runs used the floorplan of this record. The first flow on the lane's
older outline reached -204.6 ps, and the first top placement of the day, on
the RTL before the merge network's last change, -241.3 ps.

The lines of ``build/rila_pli/reports/placed.timing.rpt`` after the fixes::

    worst slack max 40.89
    worst slack min 31.35
    u_merge.u_root.g_input[1].u_bank.head_id[6][23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  838.48  797.59   40.89 (MET)

The worst path now runs from ``u_merge.g_middle[1]`` to ``u_merge.u_root``
through 36 cells. The candidate loop meets with room: lane heads to the
tree's input registers +281.2 ps, the tree's output to the lanes'
``cand_*`` pins +295.7 ps, and the tree's inner paths +156.8 ps. The worst
port paths are ``res_id`` (+74.8 ps), ``qcmd_ready`` (+91.5 ps),
``breq_valid`` (+94.1 ps) and ``scan_out`` (+108.3 ps).

Settings judged
---------------

Each line is one placement on the same floorplan with plain flops, except
the last two lines, which add the scan flops.

.. list-table::
   :header-rows: 1

   * - Setting
     - At placement
     - On global routes
   * - First flow
     - -163.2 ps
     - -209.0 ps
   * - Merge network and candidate tree held to the end, setup repair
     - -806.5 ps
     - -838.6 ps
   * - Every register but the ring node's held to the end, setup repair
     - -57.2 ps
     - -295.3 ps
   * - Region released after global placement, no setup repair
     - -94.0 ps
     - -85.4 ps
   * - Setup repair, no region (channels up to 62.3%)
     - +59.8 ps
     - -23.6 ps
   * - Region released, setup repair
     - +69.5 ps
     - +7.3 ps
   * - The same with the placer's own repair off
     - +34.6 ps
     - -136.3 ps
   * - Scan flops, region released, setup repair (this flow)
     - +40.9 ps
     - -85.5 ps
   * - The same with a 20 ps setup margin
     - +68.9 ps
     - +42.2 ps

The setup repair gives most of the gain, and the region adds 10 ps at
placement, 31 ps on the routes and keeps the channels for repeaters. The
placement density stays at 0.60 and was not varied. The pins were left as
they were, because the command, result, fill and request pins already stand
over the spine and the interface puts the scan ports on the west edge. The
20 ps margin took the SLVT share to 33.6%, over the 28% that a level may
hold, and the same margin without threshold swaps reached only +24.9 ps, so
the margin stays at zero.

Open and not checked
--------------------

On the global routes the flow's estimate is -85.5 ps (TNS -113.5 ps). A
separate session on the placed database found two ends that miss,
``scan_out[66]`` (-66.4 ps) and ``scan_out[71]`` (-46.5 ps). Both come from lane 7's south edge and cross 555 um to the west edge,
where the scan ports must stand, with 88.8 ps of the period outside. Their
repeaters sit in the channels only, and the repair chose several small
buffers a hop. The route stage must buffer these nets again.

The global route spends 29% more wire than the first flow, and 5.4% of the
die is above what detailed routing can fill. The tightest spots are at the
south ends of the channels beside the spine (126% at x = 382 um), where the
fill beat bus leaves the spine for the lanes' south pins. No detailed route
was run, so the DRC count is unknown.

In these runs the top's scan chains were not stitched: its flops were scan
flops with open SI pins. The record "Top scan chains" stitches them. No clock tree was built, so hold, skew and the lanes' clock
insertion are not judged. Only the ``func`` mode was timed at the top, and
the ``mbist``, ``shift`` and ``capture`` modes were not.

The picture ``runs/rila_pli_placed.png`` was drawn by ``make place-top``
(``flow/rila_pli/picture.tcl``), then scaled to 1,200 px and reduced to 32
colours with ``convert``.
