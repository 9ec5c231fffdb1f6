Lane power recovery of release 1.4
==================================

Release 1.4 gates the lane's clocks while its memories and registers have
nothing to do, as a new lane layout that 1.3's top takes unchanged. In the
development tree the new lane draws 15.39 mW at the workload against 1.2's
35.29 mW (56% less), and 13.60 mW idle against 34.89 mW, and its sign-off
run ``pli_lane_r14`` passes. So does the top's run ``rila_pli_r14`` on it (`The top`_). The
release run on a clean clone of commit 2b5b4db passed (`The release`_).

Where the power went
--------------------

``scripts/power_breakdown.py`` splits a lane sign-off run's power by part,
by macro clock pin and by register group, and fails when the parts do not
add up to the run's ``power_mw`` (``make r14-power-breakdown-bad``). The
tables of 1.2's lane were committed before any change:
``runs/r14_power_r12_workload.rst`` (the sign-off run of ``pli_lane_r12``)
and ``runs/r14_power_r12_idle.rst`` (``signoff/pli_lane_r12_idle.toml``,
sign-off's power check over the quiet window of the bench's ``idle`` test,
285 to 4,725 ns, whose activity comes from a simulation of the final
netlist). The tables of 1.4 are ``runs/r14_power_r14_workload.rst`` and
``runs/r14_power_r14_idle.rst``, from the final lane's sign-off runs
(``make r14-power-lane``).

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.2 workload
     - 1.2 idle
     - 1.4 workload
     - 1.4 idle
   * - Macros, stated (4, 3 and 3 mW)
     - 10.000
     - 10.000
     - 10.000
     - 10.000
   * - Macro clock pins (five pins)
     - 15.147
     - 15.147
     - 0.886
     - 0.000
   * - Macro other pins and leakage
     - 0.392
     - 0.386
     - 0.393
     - 0.387
   * - Flops and gates of the units
     - 6.517
     - 6.702
     - 1.896
     - 1.628
   * - Clock tree buffers
     - 2.487
     - 2.487
     - 1.524
     - 1.405
   * - Logic, repair and hold buffers
     - 0.744
     - 0.162
     - 0.691
     - 0.178
   * - Lane in all (``power_mw``)
     - 35.29
     - 34.89
     - 15.39
     - 13.60

The macros' Liberty charges 1.345 pJ on each edge of each clock pin, so
1.2's five pins drew 3.03 mW each whether or not the macro was accessed.
At the workload the buffer halves write in 2.6% and read in 9.8% of
cycles, and the skip table is enabled in 4.4%. Gated, those pins drew
0.886 mW. That saving rests on the macros' abstract Liberty, which charges
an access's energy on every edge, so it is an estimate of the real
memories' saving. The flops' part is the kit's own clock-pin energy.

Gates
-----

``eco/lane_power/rtl.patch`` puts 42 instances of ``pli_clock_gate`` (the
kit's ICG cell) into copies of the lane RTL. 3,562 of the lane's 4,639 flops
sit behind a gate.

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Behind them
     - Enable high at the workload
   * - ``u_skip_table.u_macro_gate``
     - the chip enable after the BIST select
     - ``clk`` of the skip table
     - 4.4%
   * - ``u_buf_lo``, ``u_buf_hi``: ``u_write_gate``, ``u_read_gate``
     - the write and read enables after the BIST select
     - ``wclk`` and ``rclk`` of each half
     - 2.6% and 9.8%
   * - ``u_capture_gate`` of each wrapper (3)
     - ``read_q``
     - 64 capture registers each
     - 0.9% (skip table), 9.8% (halves)
   * - ``u_head``: window, next and target gates (12), queue gates (2)
     - the slot's load, take or candidate write; the queue write
     - 1,308 flops
     - 1 to 8% a gate
   * - ``u_fill.g_beat[b].u_gate`` (4)
     - a fill beat into that entry
     - 1,040 flops
     - 0.55%
   * - ``u_decoder``: base (4), job, low, extract and prefix gates
     - the RTL's load enables; extract and prefix data registers on their
       stage's valid
     - 630 flops
     - 1 to 16%
   * - ``u_walker``: entry and fetch gates (8)
     - an entry taken or a fetch returned for the slot
     - 280 flops
     - below 0.3%

Duties come from a monitor of lane 0 over the workload run, which is not
committed. Port registers and registers that drive lane outputs stay on the
free clock. Every gate's test enable is the lane pin ``scan_en``: in shift
every gate is open, so the 72 chains shift through gated flops, and in
capture the functional enables act, so capture tests them. ``test_mode``
stays unread in the lane. In MBIST the macro gates open on the BIST
collar's own accesses, since they take the enables after the select.

Checks before layout
--------------------

Synthesis of the gated lane: 18,856 cells (1.0: 22,399), 4,639 registers,
42 gates kept, worst slack with ideal clocks -20.9 ps (-32.6 ps). Sign-off
on the synthesis and its floorplan (``-D final=build/pli_lane_r14/floorplan.def``):
equiv, rtl and gatesim passed; structure failed on the unstitched scan
chains alone, as expected before placement. The equivalence proof of the
synthesis against the RTL passed (``make r14-eq-synth-lane``). Bench 15 of
15 runs, coverage 99.70% of lines and 99.55% of branches, mutants 27 of 30
and 20 of 20. The idle test and the twelve runs of 1.3 pass on 1.4's RTL.

Clock stage
-----------

1.0's clock stage hangs each macro on the net that feeds the leaf of its
capture registers. With the capture registers behind a gate, the macro
would lose its edges. ``flow/pli_lane_r14/clock.tcl`` (its procedures in
``tree.tcl``, its steps and settings in ``flow/pli_lane_r14/README.rst``)
builds the register tree on the clock port's net and on each gated net
apart, then hangs each gate through a tap of its own where its registers
arrive with the port registers. A wrapper's macro gates and capture gate
share one tap beside the read pins, above any register gate, so the macro
is clocked with its capture registers. A chain behind the root delays the
ungated tree, the port registers at the ends of the spread are aligned, and
the root buffer is sized toward 1.2's arrival. The bench passes on the
netlist after the tree (``make r14-bench-cts``: sign-off's gatesim with the
clock stage's DEF as the final layout, 24 of 24 items).

The first sign-off of the lane missed the static drop (0.692% VDD, 0.682%
VSS against 0.5%) at clusters of clock buffers: the taps piled beside one
BUFx24 trunk at the root, at the core's bottom rows, and a leaf buffer on
the first site of a row beside the skip table. The stage now keeps the
tree's buffers 5 um clear of the macros and every buffer that it adds clear
of the core's edges too, splits the trunk into three BUFx24 buffers 5 um
apart that feed the taps in turn, lets no net of the tree feed more than
four taps of other groups where a group has another feed, and legalizes the
taps with 8 sites of room on each side (20 for a BUFx24). Each step came
from the drop map of a run: the worst point moved from the leaf beside the
skip table to the trunk (0.621% VSS) and to a tree buffer that fed 13 taps
(0.518% VDD) before the last two steps.

``make r14u-arrival`` and ``make r14-arrival`` give the mean and spread of
the clock arrival at the lane's port registers, one corner a session, and
hold them to 1.2's routed lane (mean within 5 ps, spread no wider). Every
row is a routed lane; the drop is sign-off's.

.. list-table::
   :header-rows: 1

   * - Lane (routed)
     - SS mean (ps)
     - SS spread
     - FF mean
     - FF spread
     - Static drop VDD / VSS
   * - 1.2 (reference)
     - 184.96
     - 9.25
     - 114.57
     - 8.00
     - 0.434% / 0.441%
   * - Ungated rebuild through 1.4's stage (4 threads)
     - 184.33
     - 7.03
     - 114.06
     - 5.18
     - not run
   * - 1.4, first sign-off
     - 182.08
     - 10.84
     - 112.67
     - 8.07
     - 0.692% / 0.682%
   * - 1.4, taps beside one trunk, before the drop steps
     - 185.78
     - 8.34
     - 113.65
     - 7.62
     - 0.555% / 0.867%
   * - 1.4, all tree buffers kept off the edges, taps 12 um out
     - 183.40
     - 9.89
     - 113.87
     - 9.19
     - within / 0.502%
   * - 1.4, one trunk, taps legalized with room
     - 185.49
     - 7.85
     - 114.67
     - 7.55
     - 0.518% / 0.621%
   * - 1.4, two trunks, six taps a tree net
     - 181.19
     - 7.66
     - 111.22
     - 6.54
     - within / 0.643%
   * - 1.4, final: three trunks, four taps a tree net
     - 182.86
     - 6.82
     - 112.30
     - 7.20
     - 0.365% / 0.415%

Three more trials missed the spread and were not signed off: taps half the
way to their gates (at most 40 um; FF spread 9.76 ps), a quarter of the way
(at most 20 um; 9.64 and 8.72 ps), and wider padding (12 and 30 sites; 9.77
and 8.55 ps). The final lane meets the mean by 2.10 ps at SS and 2.27 ps at
FF (both early) and the spread by 2.43 and 0.80 ps. Every trial ran at 8
layout threads on the same placement; the final lane was built again from
committed settings in its own folder and its routed and final DEFs, LEF and
Liberty equal those of the trial byte for byte.

Lane sign-off
-------------

``signoff run signoff/pli_lane_r14.toml -j 8`` in the development tree on
the final lane built at 8 layout threads: **SIGNOFF PASS** (excerpt in
``runs/pli_lane_r14_dev_report.txt``), after a run with ``--record`` at the
same content that wrote the lane's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.4
   * - ``power_mw`` (goal at most 30.0)
     - 35.29
     - 15.39
   * - Idle power (``pli_lane_r14_idle``)
     - 34.89
     - 13.60
   * - Setup, worst of every mode (SS)
     - +44.1 ps
     - +26.8 ps
   * - Hold, worst of every mode (FF)
     - +7.3 ps
     - +6.2 ps
   * - Cell area, wire length
     - 3,871 um2
     - 3,854 um2, 152,450 um
   * - Static drop (limit 0.5%)
     - 0.441%
     - 0.365% / 0.415%
   * - Port skew (limit 44.4 ps)
     - 5.3 ps
     - within the limit in every mode
   * - Gating checks after routing (own timing report)
     - none
     - setup +44.1 ps at SS, hold +54.4 ps at FF

The frozen table against 1.2's final DEF (ports, pins, pin order, outline)
passes, and the lane's LEF equals 1.0's byte for byte (``make
r14-lef-same``), so the top needs no change. The pin placer put the gated
netlist's pins elsewhere, so ``flow/pli_lane_r14/pins.tcl`` gives each
signal pin its shape from 1.0's floorplan. The own timing report by mode
(``make r14-timing``) gives, after routing, setup +22.6 ps at SS and hold
+6.5 ps at FF in every mode, clock skew 169.9 ps at SS and 110.6 ps at FF,
and a clock slew of 62.8 ps at the worst gate input at SS, over the stage's
own aim of 60 ps; sign-off's clock slew limits pass.

Own checks of the final lane (``make r14-checks`` steps, run one by one in
the development tree): utilization 55.9% of the core with the spares (band
54 +- 2.5), eight scan chains of 579 to 580 flops, SLVT 6.71% of the lane's
cells (1.2: 4.67%; the clock stage's repairs), capture registers at most
5.75 um from their read pins with one BIST mux level, spares 1.75% in 25
whole islands with every logic cell within 40 um, the eight lane chains
shift, four-state on 1.4's sources with the gated netlist, the lane's
supply landings, and the LEF equal to 1.0's. DRC: fourteen draws (the sign-off run's and seeds 1 to 13 with ``--only drc
--seed N``), each of 36 windows and each without a violation, drew 69 of the
lane's 96 windows at least once (72%), as many as 1.2's lane
(``runs/r14_drc_windows.txt``).

The top
-------

``signoff run signoff/rila_pli_r14.toml --record -j 6`` on lane 1.4's
final views and GDS (excerpt in ``runs/rila_pli_r14_dev_report.txt``)
passed 29 checks and wrote the top's figures to ``runs/signoff.csv``.
``frozen`` compared every layer of 1.3's final DEF with 1.4's top and found
no change (26 of 26 items), and the goals of 0 cells added, removed, moved
or resized and 0 nets rerouted passed. It had started while the lane's own
run was still going, and read that run's report and the pending list of the
time, so ``levels`` and ``record`` did not pass in it. A whole run after it
at the same content, ``signoff run signoff/rila_pli_r14.toml -j 6 --out
build/signoff/rila_pli_r14_rerun``, gave **SIGNOFF PASS** with 31 checks,
``record`` comparing its 21 figures with the recorded ones.

The top's DEF is 1.3's final DEF with one comment line ahead of it that
names it: frozen refuses a start whose content equals the final layout's
("frozen.start is the final layout itself"), and 1.4's top changes nothing.
``make r14-top-same`` holds the rest of the file to 1.3's byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Engine ``power_mw`` at the workload (TT)
     - 294.95 mW
     - 135.75 mW
   * - Engine idle power (``rila_pli_r14_idle``)
     - not run
     - 127.86 mW as sign-off counts it, each lane at its own run's
       15.39 mW (the top's own part 4.75 mW, at the workload 12.64 mW);
       113.5 mW with the lanes at their idle 13.60 mW, by arithmetic
   * - Top setup (SS) / hold (FF), lanes by their views
     - +12.9 / +8.5 ps
     - +12.9 / +8.5 ps
   * - Flat timing, every mode (``make r14-flat-timing``)
     - +12.7 ps setup SS, +7.3 ps hold FF
     - +12.7 ps setup SS, +6.2 ps hold FF
   * - ``scan_en`` at the SE pins in capture, flat
     - +5.36 ns setup, +89.8 ps hold
     - +5.38 ns setup (lanes), +68.2 ps hold (lanes)
   * - Top's static drop VDD / VSS; summed with the lane
     - 0.731% / 0.506%; 1.165% / 0.947%
     - 0.729% / 0.504%; 1.093% / 0.918%
   * - Top's own drop at the landings (``make r14-check-top-drop``)
     - passes
     - 1.17%, passes (limit 1.5%)
   * - Scan shift, 72 chains
     - passes
     - passes
   * - Hand-off port arcs within 3 ps of the top's own timing
     - 42 of 42 a corner
     - 42 of 42 a corner
   * - Union, intersection and BIST figures
     - 8,000 / 500 / 3,171
     - equal (``make r14-figures``)

Flat timing held the lane's hold at +6.2 ps, as the lane alone gives. The
flat clock check's bad case is now ``cut_gates`` (every gate's arcs cut; it
fails with the gated registers unclocked). The session written first as
that bad case, with ``scan_en`` held at 1 in shift, ran through: the timer
here clocks the registers behind a gate whose test enable is held, so it is
no bad input. It stays as the listed miss ``make r14-flat-held-gates``.

The top-drop check's bad case (the abstract with whole straps) no longer
breaks the top's 1.5% at 1.4's lane power (1.17%), so it now gives the lanes
1.2's recorded 35.29 mW, at which it fails (2.69%).

The release
-----------

``make signoff`` ran on one clean clone of commit 2b5b4db, with ``build/``
an empty link and an empty environment but for the tool paths, and passed
42 of 42 steps in 124 minutes. It rebuilt 1.0 to 1.3 and held them to their
digests, built 1.4's lane and the top's GDS (400 s), and ran both 1.4
configurations with ``--release``, since ``signoff/pending`` was empty:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``pli_lane_r14 --release``
     - SIGNOFF PASS, 30 checks (14 min)
     - 15.389 mW, setup +26.8 ps, hold +6.2 ps, record 20 of 20
   * - ``rila_pli_r14 --release``
     - SIGNOFF PASS, 31 checks (71 min)
     - 135.75 mW, setup +12.9 ps, hold +8.5 ps, record 21 of 21

The idle runs and every own check of 1.4 passed in the same run, with the
development tree's figures. Excerpts: ``runs/rila_pli_r14_clean_report.txt``
(the steps), ``runs/pli_lane_r14_release_report.txt`` and
``runs/rila_pli_r14_release_report.txt`` (each log whole, with the notes).

Still open
----------

- ``make r14-flat-held-gates`` is a listed miss (see `The top`_).
- The stage's clock slew at the worst gate input is 62.8 ps at SS in its own
  report, over its aim of 60 ps; sign-off's slew limits pass.
- Further recovery was not tried. Beyond the macros' stated 10 mW, the
  largest parts left are the units' flops and gates (1.90 mW) and the clock
  tree (1.52 mW); the hold buffers draw 0.08 mW.
- The duties of the gates' enables come from a monitor of one lane over the
  workload run, which is not committed.
