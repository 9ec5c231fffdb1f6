Top scan chains
===============

The top's 5,417 scan flops are stitched into eight chains, from
``scan_in[7:0]`` to ``scan_out[7:0]``, right after the top's global
placement. The 70 flops of the ring node run on ``ring_clk`` and open
chain 0, next to the west-edge scan ports. A lockup latch then hands their
last bit to the ``clk`` flops. The other four flops are the reset
synchronizers, which keep their asynchronous reset and no scan. Every figure
here comes from ``make place-top check-floorplan-top`` on the top synthesis
of the record "Top placement" (27,505 cells, 5,421 flops), with the lane's
views of that record, in ``build/topscan/run6`` unless a run is named.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Contents
   * - 0
     - 677
     - 70 ``ring_clk`` flops, the latch ``scan_lockup_0``, 607 ``clk`` flops
   * - 1 to 6
     - 677 each
     - ``clk`` flops
   * - 7
     - 678
     - ``clk`` flops

The limit is 700 flops a chain. ``stitch_scan_chains_lockup`` in
``flow/scan.tcl`` orders each clock's flops in a serpentine over bands of
2.16 um, as the lane's stitch does, and cuts the ``clk`` flops so that all
chains hold the same count. The ring node's flops are found by the timer
(``all_registers -clock ring_clk``), not by name. The lockup latch is a
``DLLx1_ASAP7_75t_L`` on ``ring_clk``. It is open while the clock is low, so
it holds the ring node's last bit through the rising edge at which both
clocks shift. The ``clk`` flop behind it sees a new bit only half a period
after the ring flop launched it. The latch is placed on the last ring flop
and legalized with the rest.

No chain may end on the first stage of a synchronizer (``*.u_sync.meta_q*``).
Where a cut falls there, the chain ends on the nearest flop before it. None
of the eight ends did in this run. The swap was seen to work in a session on
``steps/global_placed.odb`` that marked chain 3's natural end and its
neighbour as first stages::

    scan: chain 3 ends on u_merge.u_output.beat_keys\[24\]$_DFFE_PP_ rather than u_merge.u_output.beat_keys\[164\]$_SDFFE_PP1P_

The stitch stops when the chains would be over the limit (``5417 flops need
chains of 678, over 600``, with a limit of 600) and when the ring node's
flops do not fit in chain 0 (``70 flops on ring_clk do not fit in chain 0``,
with 80 chains).

Scan enable tree
----------------

``scan_en`` is held by case analysis in every mode, so the timer sees no
slew on its nets and the placer's repair is left to shape it. Global
placement left 388 buffers on it, and after the slew repair the deepest SE
pin sat 25 buffers from the port (run1). The flow now takes
those buffers out and builds a tree of ``BUFx4_ASAP7_75t_L`` with at most 24
loads a buffer, gathered in tiles of 10.8 um. The slew repair then buffers
the port's own net across the strip::

    scan: scan_en had 388 buffers from placement, removed
    scan: scan_en tree level 1 has 285 buffers for 5417 loads in 114 tiles
    scan: scan_en tree level 2 has 23 buffers for 285 loads in 16 tiles

To judge the tree, a separate session read the placed database in the
``shift`` mode with the case analysis on ``scan_en`` lifted. The worst slew
at an SE pin was 168 ps against the limit of 320 ps, with no slew or load
violation, and the latest SE pin switched 737 ps after the port. A tree
that grouped 32 loads along the serpentine only (run4) left 46 SE pins over
the slew limit, up to 677 ps at the ring node, whose flops shared a buffer
with flops in the spine.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains open (``build/topscan/base/run``)
     - Chains stitched (``run6``)
   * - Worst setup slack at placement
     - +38.1 ps
     - +37.0 ps
   * - Worst hold slack, ideal clocks
     - +29.0 ps
     - +28.5 ps
   * - Worst setup slack on global routes
     - -33.6 ps
     - -0.4 ps
   * - Cell and tap area outside the lanes
     - 7,020.5 um2
     - 7,056.5 um2
   * - Global-route wire
     - 1,064,017 um
     - 1,065,030 um
   * - SLVT share of the top's cells (``make check-vt-top``)
     - 31.03%
     - 32.76%

The run with open chains used the committed flow files and reproduced the
integration build ``build/rila_pli`` to the byte. The worst path at
placement is unchanged in kind, from ``u_merge.g_middle`` into
``u_merge.u_root``::

    u_merge.u_root.g_input[1].u_bank.head_id[7][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  838.52  801.50   37.02 (MET)

The paths through the latch were read with ideal clocks in separate
sessions on ``run5``, whose placed netlist and DEF equal those of ``run6``.
The ``func`` bound of 888.8 ps between the clocks leaves +624.3 ps from the
latch to the first ``clk`` flop. In ``shift`` the latch meets hold by
+50.9 ps and the ``clk`` flop behind it by +5,199.1 ps. With 300 ps of
latency added to ``ring_clk`` either way, that hold stays above +4,899 ps.
Over the whole top, ``shift`` and ``capture`` read +3,293.1 ps of setup and
+28.5 ps of hold.

Shift simulation
----------------

``make scan-shift-top`` first failed on the stitched netlist, because
``scripts/scan_shift.py`` did not walk through a latch::

    scan_shift: FAIL chain not stitched or broken: scan_out[0]: driven by scan_lockup_0 (DLLx1_ASAP7_75t_L) pin Q after 607 flops

The script now passes a lockup latch's Q to its D, which adds no flop, and
the same simulation passes. The integration build gave the same lines after
the Vt recovery (record "Top Vt recovery")::

    scan_shift: 5417 of 5417 scan flops of rila_pli lie on traced chains, beside 4 flops without scan
    scan_shift: scan_in[0] to scan_out[0]: measured 677 flops, inverted; netlist gives 677, inverted
    scan_shift: scan_in[7] to scan_out[7]: measured 678 flops, true; netlist gives 678, true
    scan_shift: PASS: 72 chains shift with their traced lengths and polarities

Chains 1 to 7 and the 64 lane chains pass without the change. The lane's
flow was run again with the new ``flow/scan.tcl`` (``make place-lane
check-floorplan-lane scan-shift-lane`` in ``build/topscan/lane2``), and its
placed netlist and DEF are byte for byte those of ``build/pli_lane``.

Open and not checked
--------------------

The shift simulation drives both clocks from one wire with no delay, so it
cannot show what the latch is for. Only the timing sessions above do, with
ideal clocks. No clock tree was built, so the latch's place on the
``ring_clk`` tree, the skew between the clocks and the hold of the 5,417
links are not judged. Sign-off was not run. Its ``crossings`` check has not
seen the chain ends, and its configuration lists no lockup latch under
``[[allow]]`` yet. The synchronizer rule is kept by name only.

The SLVT share is over the 28% limit with or without the chains (31.03%
before, 32.76% after), so the setup repair at the top must be brought back
under it. The earlier trials spread from 16.7% to 32.8% on small changes,
which points at the repair, not at the chains.

The global-route figure moves by tens of picoseconds between such trials.
The misses on the routes in the trials were the lanes' own scan ports
(``scan_out[48]`` to ``scan_out[71]``, and ``scan_in`` of lanes 6 and 7) and
``bist_valid`` into lanes 6 and 7, all long wires from the west edge, and
never the top's own chains.

.. list-table::
   :header-rows: 1

   * - Trial
     - At placement
     - On global routes
     - SLVT share
   * - Chains, the placer's buffers kept on ``scan_en`` (run1)
     - +34.9 ps
     - -68.1 ps
     - 22.28%
   * - Tree along the serpentine, 24 loads (run3)
     - +17.1 ps
     - -105.5 ps
     - 16.69%
   * - Tree along the serpentine, 32 loads (run4)
     - +24.3 ps
     - -101.0 ps
     - 18.46%
   * - Tree by tiles, 24 loads (run6, this flow)
     - +37.0 ps
     - -0.4 ps
     - 32.76%
