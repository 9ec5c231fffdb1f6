# Rila-PLI

Rila-PLI is a posting-list intersection engine for a search-serving
accelerator, built in ASAP7 at 1.125 GHz. It takes a query of up to eight
sorted, delta-compressed lists of 32-bit document IDs, fetches their blocks
from the memory-fetch fabric, and returns the IDs common to all lists
(intersection, one candidate round every two cycles) or the IDs of any list
(union, eight IDs a cycle). One lane partition `pli_lane` with three SRAMs
is hardened once and placed eight times under the top `rila_pli`, which
holds the candidate tree, the union merge network, the sequencer of four
query slots, the fill and request paths, the register-ring node and the
memory BIST. The engine is a strip of 586.71 x 163.08 um. Release 1.1
added the core register `QUERIES_DONE` (0x07, the count of completed
queries) as a functional ECO on the routed top of release 1.0
(`eco/queries_done/`, record "QUERIES_DONE ECO"). Release 1.2 adds islands
of spare cells to the lane and to the top for later fixes in metal alone,
gives `scan_en` a port buffer at both levels and times it in capture, as a
placement ECO on 1.0's lane and 1.1's top (`eco/spares/`, record "Spare
cells"). It changes no RTL. Release 1.3 makes a register access to an
address that names no register answer Error, and repairs the flat design's
thinnest setup path, both as one change of the metal layers alone on 1.2's
top: four spares wired in, 13 nets laid anew, no cell added, removed, moved
or resized (`eco/unmapped_error/`, record "Metal-only ECO of release 1.3").
Release 1.4 gates the lane's clocks while its memories and registers have
nothing to do, as a new lane layout that 1.3's top takes unchanged
(`eco/lane_power/`, record "Lane power recovery of release 1.4").
Release 1.5 judges every fill beat against the requests that the fabric
holds in the cycle that the port takes it, as a new lane layout with 13 new
pins and a functional ECO on 1.3's final top (`eco/stray_fill/`, record
"Stray fill beats of release 1.5").

<img src="runs/rila_pli_r15_routed.png" alt="Routed top level of release 1.5: eight lanes around the central spine, signal layers M1 to M7" width="600">

Release 1.5 is signed off at commit 103e5a9: `make signoff` on a clean clone
passed all 41 steps, `pli_lane_r15` and `rila_pli_r15` SIGNOFF PASS with
the release bars among them (section "Release 1.5"). Commit 5b1cf06, its
first cut, and the commits between it and 103e5a9 are not signed off (record
"Stray fill beats of release 1.5"). Release 1.4 is commit 2b5b4db (section
"Release 1.4").

## Targets and results

Every figure below is that of release 1.5, from the clean-checkout `make
signoff` at commit 103e5a9 (8 layout threads, both levels with `--release`),
unless the row names another run. The top is 1.3's final top changed by
1.5's ECO, with lane 1.5 in it. The record "Stray fill beats of release
1.5" gives the change and its figures, the records of the earlier releases
theirs, and `runs/table.rst` lists every run.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Union throughput | 8 IDs a cycle | 8,000 IDs per 1,000 cycles | bench, sign-off of `rila_pli_r15` | met |
| Intersection rounds | one round every 2 cycles | 500 per 1,000 cycles | bench, sign-off of `rila_pli_r15` | met |
| BIST of all 24 macros, ring reads included | 6,000 cycles at most | 3,171 cycles | bench, sign-off of `rila_pli_r15` | met |
| `QUERIES_DONE` against the host's own count | after traffic, mid-traffic, across either reset alone, at the cycle of an accepted `res_last`, across the wrap | every check passes; 65,537 queries in the wrap run | bench (twelve runs), record "Release 1.1 bench" | met |
| Unmapped register addresses (1.3) | 0x08 to 0xFF answer Error at once, read or write, in reset or not, data word unchanged, no handshake, no register changed | every check passes, in `review`, in the six-lane bench and on every owned frame of every run; 28 of 28 planted faults caught at 1.3 | bench, `make r13-probes`, record "Release 1.3 bench" | met |
| Stray fill beats (1.5) | a beat for a lane and slot with no request outstanding when the port takes it is dropped, counted in `FILL_DROPS` and changes nothing else, whatever command follows | every case passes: the slot's next command 0 to 12 cycles after a beat queued behind a full lane, the beat 0 to 12 cycles after the command, the beat in its request's own cycle, eight and six lanes; results and `FILL_DROPS` = 1 each; on 1.4's RTL both runs fail | bench (`stray_fill`, `review`), `make r15-stray r15-stray-before`, six-lane bench | met |
| Bench, all twelve runs, RTL and gate level from random starts | pass | pass at both levels, the top's runs with the lanes' RTL inside the top's netlist | sign-off of `rila_pli_r15` and `pli_lane_r15` (bench, gatesim) | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 15 of 20; lane 27 of 30 and 20 of 20; each survivor of earlier releases has a written reason | sign-off runs, records "Bench, mutants and coverage" and "Release 1.1 bench" | met |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.6% of branches; lane 98.6% and 98.3% | sign-off runs | met |
| Cells | about 190,000 (22,000 a lane, 14,000 top) | 19,167 a lane, 27,572 top at synthesis | sign-off runs | see note 1 |
| The change against 1.3 (1.5) | 1.3's ports, pin order, outline, placement and clock tree kept, the new registers the only new clock sinks | frozen 6 of 6 items, the 13 event registers the only clock-tree changes; 654 cells added, 0 removed, 0 moved, 0 resized; 2,573 nets routed again | sign-off of `rila_pli_r15` (frozen, goals) | met |
| Spare cells | 1.2: 1.5 to 2% of each level's placed cells, every logic cell within 40 um of a whole island; 1.3: the spread from whole islands only | lane 1.5: 25 whole islands, 1.78%, every logic cell within 40 um; top 46 of 48 islands whole, 1.75%, 180 logic cells beyond 40 um of a whole island with 1.5's new cells, as at 1.3 | `make r15-spread-lane r15-spread-top` | lane met; top reported, as at 1.3 |
| Setup and hold, every mode, SS and FF, extracted | no violation | lane +30.5 ps setup (SS), +6.0 ps hold (FF); top, lanes by their views, +11.9 ps setup (SS), +8.5 ps hold (FF) | sign-off runs | met |
| Flat timing across both levels, every mode, `scan_en` timed in capture | closes | +7.5 ps setup at SS in func and mbist, on the core reset from `u_core_rst.sync_q` to `res_valid` (1.4: +12.7 ps); +3.22 ns in shift and capture; +6.1 ps hold at FF in every mode; SE pins in capture +5.45 ns setup at SS, +67.1 ps hold at FF | `make r15-flat-timing` | met |
| Lane utilization | 54% | 55.9% routed with the spares | `make r15-check-floorplan-lane` | met |
| Outlines at the RTL freeze | lane 9,386 um2, top 95,681 um2 at most | 9,385.0 and 95,680.7 um2 | sign-off runs (goals) | met |
| Channels between partitions | 12 um at most | 8 um, as 1.3 (outline and placement frozen) | `make r13-check-floorplan-top` at 1.3, sign-off of `rila_pli_r15` (frozen) | met |
| Strip aspect ratio | about 3.6:1 | 586.71 x 163.08 um, 3.598:1 | `make r13-check-floorplan-top` at 1.3 | met |
| Layers | lanes M1 to M5, top signals to M7, M8 and M9 for power | as specified; the lane's new pins on M5 at its top edge | floorplan checks, routing | met |
| Static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.358% VDD and 0.398% VSS, top 0.731% VDD and 0.504% VSS; 1.089% and 0.902% together; the top's own drop check 0.731% of 1.5% | sign-off runs, `make r15-check-ir-sum r15-check-top-drop` | met |
| Lane power at TT | goal at most 30.0 mW at the workload, aim 26.5 mW | 15.57 mW at the workload (5b1cf06: 15.48 mW, 1.4: 15.39 mW, 1.2: 35.29 mW); idle 13.79 mW (1.4: 13.60 mW) | sign-off of `pli_lane_r15`, `pli_lane_r15_idle` (`--only power`), record "Lane power recovery of release 1.4" | goal and aim met |
| Engine power at TT, workload | reported | 137.39 mW with the lanes (5b1cf06: 136.69 mW, 1.4: 135.75 mW); idle 129.38 mW (1.4: 127.86 mW) | sign-off of `rila_pli_r15`, `rila_pli_r15_idle` (`--only power`) | reported |
| SLVT share | 28% of cells at most | 7.43% lane, 26.64% top alone, 11.19% flat | `make r15-check-vt-lane r15-check-vt-top` | met |
| Scan chains | eight of at most 700 in each lane and at the top | lane 8 of 585; top 8 chains, chain 4 of 690 with the 13 new registers; all 72 shift in simulation; the four spares in use checked as logic | `make r15-scan-shift-lane r15-scan-shift-top` | met |
| Capture register within 15 um of the read pins, one BIST mux level | 15 um, one level, none on read data | capture registers within 5.7 um, none on read data; one cell, a kept AO22, on all 239 macro inputs (5b1cf06: two on `u_buf_lo.u_macro`'s `ren_in` and `rclk`); the check's three bad cases fail | `make r15-check-memory-paths`, `runs/r15_memory_paths.txt` | met |
| No control output unknown after reset, four states | none | none in the resets run, 1.5's RTL and lane 1.5's final netlist | `make r15-four-state` | met |
| DRC | no violation | 0 at both levels; the top drawn in three runs (the clean run's, the development run's and seed 1), 274 of 1,003 windows, 164 of the 500 that the ECO's wires cross | sign-off runs, `make r15-drc-marks`, `runs/r15_drc_windows.txt` | met on the windows drawn |
| Hand-off views | every view from a clean checkout | GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a mode, spare maps with the spares in use; 42 of 42 port arcs within 3 ps of the top's own timing at each corner | `make handoff` | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with `--release` for `pli_lane_r15` (30 checks) and `rila_pli_r15` (31), and every own check of 1.5: 41 of 41 steps of `make signoff` on a clean clone of 103e5a9 | `runs/r15_clean_report.txt` | met |

Note 1: the plan's estimate was 190,000 cells. At the first synthesis eight
lanes and the top came to 190,722, so `LANES` is 8. The lane grew to 22,396
cells by its throughput fix and its kept wrappers, 1.4's gated lane
synthesizes to 18,853 and 1.5's to 18,665 (sign-off's count). The top is twice its
planned size because of the union merge network. It stays under its
ceiling of 28,000 cells at synthesis. The plan's section on cells breaks
the placed top down by origin.

## Release 1.5

A fill beat for a lane and slot with no request outstanding must be dropped
and counted in `FILL_DROPS` and change nothing else. A request is
outstanding from the cycle after `breq_*` transfers it until the cycle in
which the fill port takes the `fill_last` beat of its answer (interface,
section "Fill beats"). Release 1.5 judges each beat in the cycle that the
port takes it: the top registers the request port's transfers and the fill
port's takes and sends these 13 bits to every lane, each lane registers
them, counts the requests that the fabric holds for each of its slots, and
gives the beat its verdict, which a queue of two entries carries into the
lane's buffer beside the beat; a stray beat is dropped at the buffer's
head. The plan, section "Requests and outstanding counts", describes it.

`eco/stray_fill/` holds the RTL patch, a bench patch that only adds, and
the BIST select patch, applied to copies of 1.4's patched sources (`make
r15-sources`); the bench's run
`stray_fill` and the six-lane bench place a stray beat 0 to 12 cycles before
and after the next command of its slot, behind a full lane, and in the very
cycle of the request's transfer, and `review` runs seven of those cases for
sign-off's bench. On 1.4's RTL both runs fail (`make r15-stray-before`). The
lane is laid out anew by 1.4's flow with 13 new pins on its top edge (`make
r15-lane-layout`). The top is 1.3's final DEF changed by a functional ECO
(`eco/stray_fill/eco.tcl`): the 13 event registers by the result port,
chained into scan chain 4, their wiring to the lanes' new pins, and 1.0's
timing ECO stage as the last stage, which also repairs the new nets' slew
(`make r15-layout`). The configurations are `signoff/pli_lane_r15.toml` and
`signoff/rila_pli_r15.toml`; the top's `[frozen]` table holds 1.3's ports,
pin order, outline, placement and clock tree, with the 13 new registers as
the only new clock sinks.

Three rules of the flow keep 1.5's targets that its first layouts missed
(record "Stray fill beats of release 1.5", review rows 40 to 43):

- Each memory wrapper selects every macro input bit with one instantiated
  `AO22x1` cell, `(mbist_en & bist) | (~mbist_en & func)`, 234 a lane, which
  the synthesis script keeps (`eco/stray_fill/bist_select.patch`), so one
  BIST mux level stands before every macro input.
- The ECO hangs the 13 event registers on the clock tree again from their
  final places, on leaves that clock registers alone.
- After its last legalization the ECO brings each of its 16 split buffers
  back beside the driver of its net, within 4 um (`ECO_SPLIT_REACH`), and
  stops if one stays beyond; the list is `reports/r15.split.txt`.

The lane's assertions on the fill verdicts and the fabric counts arm once
the lane's reset has been low at three edges in a row, so that a random
start of the reset registers cannot arm them (simulation-only; the lane's
synthesis is unchanged by it).

### Sign-off from a clean checkout

The clean clone was made of 103e5a9 in a folder of its own, with `build/`
an empty link and an empty environment but for the tool paths, and `make
signoff` ran there: 41 of 41 steps passed in 158 minutes
(`runs/r15_clean_report.txt`).

| Step or level | Result |
| --- | --- |
| 1.0 to 1.3 rebuilt | every final DEF, netlist and GDS digest equal (`release-digests`), the bad case failed as it must |
| 1.5 built | the lane through every stage, the top's ECO (16 split buffers within 3.89 um of their drivers, 0 router violations), last stage, GDS and picture; the lane's routed DEF and the top's final DEF equal byte for byte to the development tree's |
| `pli_lane_r15 --release` | SIGNOFF PASS, 30 checks, `record` 20 of 20: setup +30.5 ps at SS, hold +6.0 ps at FF, 15.57 mW, drop 0.358% VDD and 0.398% VSS, gatesim 24 of 24, mutants 27 of 30 and 20 of 20 (`runs/pli_lane_r15_final_release_report.txt`) |
| `rila_pli_r15 --release` | SIGNOFF PASS, 31 checks, 91 minutes at `-j 8`, `record` 21 of 21: setup +11.9 ps at SS, hold +8.5 ps at FF, clock slew 39.4 ps at TT, 137.39 mW, drop 0.731% VDD and 0.504% VSS, gatesim 24 of 24, frozen 6 of 6, goals 4 of 4 (654 cells added, none of 1.3's removed, moved or resized, 2,573 nets routed again), mutants 27 of 30 and 15 of 20 (`runs/rila_pli_r15_final_release_report.txt`) |
| Idle power | lane 13.79 mW, engine 129.38 mW |
| Own checks of 1.5 | 28 of 28 steps, each bad case failing as it must; flat timing +7.5 ps setup at SS in func and mbist (`res_valid` from `u_core_rst.sync_q`), +6.1 ps hold at FF; hand-off 42 of 42 arcs within 3 ps at each corner |

### What is open

- DRC: the sign-off deck draws 201 of the top's 1,003 windows a run. Three
  draws of this layout (the clean run's, the development run's and seed 1)
  drew 274 of the 1,003 windows, 164 of the 500 that the ECO's wires cross, with no violation (`make r15-drc-marks`,
  `runs/r15_drc_windows.txt`); the rest were not drawn.
- `make r15-flat-held-gates` (1.4's listed miss, on 1.5's runs): its
  session runs through where it should stop, as on 1.4, since the timer
  clocks registers behind a gate whose test enable is held; it is not a
  step of `make signoff`.

## Release 1.4

Release 1.4 recovers lane power by gating clocks. Each SRAM clock pin is
clocked only for its own access, from the enable that the macro's chip,
write or read enable takes after the BIST select. Each wrapper's capture
registers have a gate of their own, and 34 more gates hold register groups
of the head, fill, decoder and walker units on their RTL enables: 42 gates,
3,562 of 4,639 flops behind them. Every gate's test enable is `scan_en`.
`eco/lane_power/` holds the RTL and bench patches on copies of 1.3's
sources (`make r14-sources`; the bench adds an `idle` test), the lane's
synthesis, floorplan with 1.0's pins, its own clock stage
(`flow/pli_lane_r14/`, with its README), the spare stage, GDS and views of
1.2 on the new lane (`make r14-layout`), and 1.4's own checks (`make
r14-checks`). 1.0's to 1.3's sources, scripts and databases are unchanged.
The top of 1.4 is 1.3's final DEF, copied with one comment line ahead of
it, with the new lane's GDS merged in.

Release 1.4 is commit 2b5b4db. The clean clone was made of it in a folder of
its own, with `build/` an empty link and an empty environment but for the
tool paths, and `make signoff` ran there, which was then 1.4's release run
and is now `make signoff-1.4` (42 of 42 steps passed, 124
minutes, `runs/rila_pli_r14_clean_report.txt`):

| Step or level | Result of the clean-checkout run at 2b5b4db |
| --- | --- |
| 1.0 to 1.3 rebuilt | every final DEF, netlist and GDS digest equal (`release-digests`), the bad case failed as it must |
| 1.4 built | the gated lane through every stage and the top's GDS with it, 400 s |
| `pli_lane_r14 --release` | SIGNOFF PASS, 30 checks (14 minutes at `-j 8`), `record` 20 of 20 |
| `rila_pli_r14 --release` | SIGNOFF PASS, 31 checks (71 minutes at `-j 8`), `record` 21 of 21 |
| Idle power | `pli_lane_r14_idle` and `rila_pli_r14_idle` ran |
| Own checks of 1.4 | all 29 steps of `R14_SIGNOFF_STEPS` passed, each bad case failing as it must |

Excerpts: `runs/pli_lane_r14_release_report.txt` and
`runs/rila_pli_r14_release_report.txt` (each log whole, with its notes).
The commits after 2b5b4db add release 1.5. They leave 1.0's to 1.4's
sources unchanged and give a few shared scripts options whose defaults keep
what they did: the constraint check of a stage takes several patterns of
pins left open, 1.0's timing ECO stage takes those patterns and a slew
limit, and the floorplan, budget and hand-off checks take 1.5's extra pin
group, constraint file and bad-case count. 1.4's release run is now `make
signoff-1.4`, and its hand-off `make handoff-1.4`.

What the development tree showed before the release run, at the same
content, with the layouts built at 8 threads, and the clean run repeated:

- `pli_lane_r14`: **SIGNOFF PASS**, 30 checks, after a `--record` run at
  the same content. `power_mw` 15.39 mW against the goal of 30.0 mW (1.2:
  35.29 mW), idle 13.60 mW (1.2: 34.89 mW). Setup +26.8 ps at SS, hold
  +6.2 ps at FF in every mode; static drop 0.365% VDD, 0.415% VSS; port
  skew 27.1 ps at SS. The lane's LEF equals 1.0's byte for byte, and its
  frozen table against 1.2's final lane passes.
- `rila_pli_r14` (1.3's top with lane 1.4's views and GDS): **SIGNOFF
  PASS**, 31 checks, in a whole run after one with `--record` at the same
  content. frozen finds every layer of 1.3's final DEF unchanged (26 of 26
  items), and the goals of 0 cells added, removed, moved or resized and 0
  nets rerouted pass. Setup +12.9 ps, hold +8.5 ps, top drop 0.729% VDD
  and 0.504% VSS. Engine power 135.75 mW at the workload (1.3: 294.95 mW);
  idle 127.86 mW as sign-off counts it, each lane at its workload figure
  (`rila_pli_r14_idle`).
- Clock arrival at the lane's port registers against 1.2's routed lane
  (`make r14-arrival`): mean 2.10 ps early at SS and 2.27 ps early at FF,
  spread 6.82 ps (1.2: 9.25) and 7.20 ps (8.00). The ungated rebuild
  through the same stage meets both. The bench passes on the lane's netlist
  after the clock stage (`make r14-bench-cts`).
- Own checks (each step of `make r14-checks`, run one by one): flat
  timing in func, mbist, shift and capture at SS and FF (+12.7 ps setup,
  +6.2 ps hold; `scan_en` at the SE pins in capture +5.38 ns setup, +68.2
  ps hold), the summed drop (1.093% VDD, 0.918% VSS of 2%) and the top's
  own drop (1.17% of 1.5%), scan shift through all 72 chains and the
  lane's eight, four-state with the gated netlist, memory paths (5.75 um),
  utilization 55.9% with the spares, SLVT 6.71% lane and 26.17% top,
  spares spread (1.75%, every logic cell within 40 um), lane DRC in
  fourteen draws, 69 of 96 windows, no violation, bench figures
  equal to 1.3's, budget table, power tables, hand-off views (`make
  handoff`, 42 of 42 port arcs within 3 ps at each corner), each with its
  bad case.

What is open:

- `make r14-flat-held-gates`, a listed miss: the shift session with
  `scan_en` held at 1, written as the flat clock check's bad case, runs
  through, since the timer clocks registers behind a gate whose test enable
  is held. The check's bad case is now `cut_gates` (every gate's arcs cut),
  which fails as it must.
- No further recovery was tried (the clock tree's 1.52 mW and the hold
  buffers' 0.08 mW are what the breakdown shows beyond the stated macros).

## Release 1.3

Release 1.3 makes an access to a register address that names no register
(0x08 to 0xFF) answer Error at once, read or write, with the core in reset
or not, and that Error is final (the interface, section "Register ring").
It also repairs the flat design's thinnest setup path, the core reset's
path to `res_valid`. Both are one change of the metal layers alone on 1.2's
final top, carried in `eco/unmapped_error/`: the RTL, model and bench
patches on copies of 1.1's patched sources (`make r13-sources`), the patch
in gates (`patch.tcl`), the stage that wires the spares and routes the
changed nets with every other net held (`metal.tcl`, `splice.py`,
`final.tcl`, on a copy in `build/rila_pli_r13/`), the list of spares in
use, and 1.3's own checks. 1.0's, 1.1's and 1.2's sources, scripts and
databases are unchanged, and `make signoff` holds their rebuilt final
layouts to their digests. The lane is 1.2's.

The change wires four spares of the top's islands i06 and i09 (an AND2 in
each, an AOI21 and an inverter) into the ring node, which changes the next
state of `u_ring_node.reply_q` and `out_q[9]` alone (`make r13-difference`),
and lays anew the reset wire that climbed 148 um over lane 4 for a span of
63 um (83 um now). No cell is added, removed, moved or resized; 13 nets are
laid anew, and 13 of the 18 metal and via masks change (M1 to M7 and V1 to
V6, since each new VIA12 on a cell pin changes M1), while V7, M8, V8, M9 and
V9 and every base layer are held. Flat setup at SS rose from +5.2 to
+12.7 ps. The configuration `signoff/rila_pli_r13.toml` includes the locked
top limits, reads 1.3's RTL and its synthesis, lane 1.2's views and run,
and 1.2's constraints, and holds the top to 1.2's by its `[frozen]` table
and goals.

In the development tree at the release commit's content,
`signoff run signoff/rila_pli_r13.toml --record -j 8` gave SIGNOFF PASS
(30 checks, 93 minutes on a loaded machine) and wrote its rows to
`runs/signoff.csv`, and `make r13-checks` passed 30 of 30 steps. The clean
clone was made of commit 15d7333 in a folder of its own, with `build/` an
empty link, and `make signoff` ran there (40 of 40 steps passed, 125 minutes):

| Step or level | Result of the clean-checkout run at 15d7333 |
| --- | --- |
| 1.0, 1.1 and 1.2 rebuilt | 15 of 15 final DEF, netlist and GDS digests equal (`release-digests`), the bad case failed as it must |
| 1.3 built | synthesis of 1.3's RTL, the metal stage, GDS and picture in 59 s |
| `pli_lane_r12` | SIGNOFF PASS, 30 checks (14 minutes at `-j 8`) |
| `rila_pli_r13` | SIGNOFF PASS, 31 checks (84 minutes at `-j 8`), `record` among them against the rows of the development run |
| Logic difference and masks | 2 registers differ from 1.2's top, 13 masks changed and the placed cells the same; both bad cases failed |
| Spares | 4 in use in i06 and i09, checked as logic by the scan and floorplan checks; 46 of 48 top islands whole; bad cases failed |
| Flat timing | +12.7 ps setup at SS, +7.3 ps hold at FF in every mode; SE pins +5.36 ns and +89.8 ps; the bad cases failed |
| Drop, four states, floorplan, memory paths, Vt mix, scan shift, cell breakdown | pass, with their bad cases |
| Bench probes | 28 of 28 planted faults caught (`r13-probes`) |
| Hand-off (`make handoff`) | every view and both spare maps; 42 of 42 port arcs within 3 ps at each corner; bad case failed |

Then on the same clone, with its own `--out`:

| Level | Command | Verdict |
| --- | --- | --- |
| `rila_pli_r13` | `signoff run signoff/rila_pli_r13.toml --release -j 7 --out build/release/rila_pli_r13` | SIGNOFF PASS, 31 checks (85 min) |

The release run started when the clean run's lane sign-off had passed and
ran beside its top sign-off and own checks, to fit the session, so it came
before `make signoff` had ended. The clone's folder had the locked limits
beside it, so `lock` ran in every run. Excerpts:
`runs/rila_pli_r13_clean_report.txt` (the clean run's steps and verdicts)
and `runs/rila_pli_r13_release_report.txt`. DRC over the change: seven
draws of 1.3's top (seed 0 and six runs of their own) found no violation
and drew 27 of the 32 windows that the changed wires cross; the other five
were never drawn by 33 seeds (`runs/r13_drc_windows.txt`). The commits after
15d7333 change records and this README only.

Weaknesses: five windows that the changed wires cross are not drawn by any
seed; islands i06 and i09 are no longer whole, so 1.2's bound of 40 um to a
whole island no longer holds near them; the gate-level runs report no
toggles of the spares, so that they reach them rests on answers that only
the spares give; the four-state check simulates 1.3's RTL, not the changed
top netlist; the before and after table of the changed nets' loads needs
1.2's top sign-off run, which the clean run does not repeat; sign-off's
bench allows twelve runs, so 1.3's new cases run inside `review`.

## Release 1.2

Release 1.2 is commit 84cc369. On one clean clone of it, `make signoff`
passed 34 of 34 steps in 105 minutes, and both levels then gave SIGNOFF
PASS with the release bars. It adds spare islands to the lane and the top and a `scan_en`
port buffer at both levels, as a placement ECO on 1.0's routed lane and
1.1's final top, carried in `eco/spares/`: the island sites
(`islands.py`), the stage (`spares.tcl`, on a copy of each start in
`build/pli_lane_r12/` and `build/rila_pli_r12/`), the spread check and
spare map, the targets that time `scan_en` in capture and write the views,
and 1.2's own checks. 1.0's and 1.1's sources, scripts and databases are
unchanged, and `make signoff` checks that they rebuild to their releases'
digests. Its configurations, `signoff/pli_lane_r12.toml` and
`signoff/rila_pli_r12.toml`, include the locked limits, read 1.1's RTL and
bench (1.2 changes no RTL) and hold each level to its start by their
`[frozen]` tables and goals.

The clean clone was made of commit 84cc369 in a folder of its own, with
`build/` an empty link, and `make signoff` ran there (34 of 34 steps passed, 105
minutes):

| Step or level | Result of the clean-checkout run at 84cc369 |
| --- | --- |
| 1.0 and 1.1 rebuilt | 9 of 9 final DEF, netlist and GDS digests equal (`release-digests`), the bad case failed as it must |
| `pli_lane_r12` | SIGNOFF PASS, 30 checks (13 minutes at `-j 8`) |
| `rila_pli_r12` | SIGNOFF PASS, 31 checks (71 minutes at `-j 8`) |
| Lane abstract | equal to 1.0's byte for byte (`r12-lef-same`), the bad case failed |
| Spares | 25 and 48 whole islands, 1.76% and 1.78%, every logic cell within 40 um; bad cases failed |
| Flat timing | +5.2 ps setup at SS, +7.3 ps hold at FF in every mode; SE pins +5.36 ns and +89.8 ps; the three bad cases failed |
| Drop, four states, floorplans, memory paths, Vt mix, scan shift, cell breakdown | pass, with their bad cases |
| Hand-off (`make handoff`) | every view and both spare maps; 42 of 42 port arcs within 3 ps at each corner; bad cases failed |
| Budget table | written from lane 1.2's run and the flat sessions |

Then, on the same clone, each level with the release bars, each with its
own `--out`, both at once:

| Level | Command | Verdict |
| --- | --- | --- |
| `pli_lane_r12` | `signoff run signoff/pli_lane_r12.toml --release -j 6 --out build/release/pli_lane_r12` | SIGNOFF PASS, 30 checks (19 min) |
| `rila_pli_r12` | `signoff run signoff/rila_pli_r12.toml --release -j 8 --out build/release/rila_pli_r12` | SIGNOFF PASS, 31 checks (75 min) |

The clone's folder had the locked limits beside it, so `lock` passed in
all four runs. Excerpts: `runs/pli_lane_r12_clean_report.txt`,
`runs/rila_pli_r12_clean_report.txt` (verdict lines) and
`runs/pli_lane_r12_release_report.txt`,
`runs/rila_pli_r12_release_report.txt` (with each check's notes). The
commits after 84cc369 change records and this README only.

The flat figure changed before this run: flat timing now counts the port
budgets from the top sign-off run's own reference register, since two
registers at the same mean clock arrival gave the `res_valid` path 5.3 ps
apart in clock reconvergence credit (record "Spare cells", section "Flat
setup and the port budgets' reference"). Counted so, 1.2's flat setup
margin is +5.2 ps on the path of 1.1's +5.0 ps.

Weaknesses: the flat setup margin of +5.2 ps sits on the core reset's path
to `res_valid`, which 1.2's held repair does not touch; the hand-off
model's `scan_en` arcs to `ring_clk` are not compared (func bounds those
paths by `set_max_delay`, so the block has no clocked path to compare); no
test drives a spare, and a change in metal on the spares has not been
tried; the spread check does not read the ties' wiring.

## Release 1.1

Release 1.1 is commit 7d1021e. It adds `QUERIES_DONE` as a functional
ECO on the final top of release 1.0, carried in `eco/queries_done/`: the
RTL, model and bench changes are patches that `make eco-sources` applies
to copies in the build folder, and a scripted stage changes a copy of
1.0's final database (record "QUERIES_DONE ECO"). 1.0's sources, scripts
and databases are unchanged, and the lanes' database, GDS and views are
1.0's. Its own configuration is `signoff/rila_pli_eco1.toml`, which
includes the locked top limits and holds the changed top to 1.0's by its
`[frozen]` table.

With the release bars, each with its own `--out`, in the development tree
at the clean run's content (its layouts are byte-identical to the clean
run's):

| Level | Command | Verdict |
| --- | --- | --- |
| `pli_lane` | `signoff run signoff/pli_lane.toml --release -j 4 --out build/signoff/pli_lane` | SIGNOFF PASS, 29 checks (36 min) |
| `rila_pli_eco1` | `signoff run signoff/rila_pli_eco1.toml --release -j 4 --out build/release/rila_pli_eco1` | SIGNOFF PASS, 31 checks (100 min) |

These ran beside the clean run rather than after it, to fit the session;
they are not on the clean clone. Excerpts with each check's notes:
`runs/lane_release_1_1_report.txt`, `runs/eco1_release_report.txt`,
`runs/eco1_signoff_clean_report.txt`. Open: DRC window coverage (above).
Weaknesses: flat setup margin fell from +12.5 to +5.0 ps (core reset to
`res_valid`); the changed-register list is written by hand and proved whole
only by the equivalence check; the count registers' SE pins hang on a
171 um scan-enable net; the bench takes the core's read edge from the RTL.

## Release 1.0

Release 1.0 is commit 74422aa, the commit of the clean-checkout run. On
that clean clone, after `make signoff`, each level was run with the
release bars, each with its own `--out`:

| Level | Command | Verdict |
| --- | --- | --- |
| `pli_lane` | `signoff run signoff/pli_lane.toml --release -j 4 --out build/release/pli_lane` | SIGNOFF PASS, 29 checks (24 min) |
| `rila_pli` | `signoff run signoff/rila_pli.toml --release -j 6 --out build/release/rila_pli` | SIGNOFF PASS, 30 checks (76 min) |

Excerpts: `runs/lane_release_report.txt` and `runs/top_release_report.txt`.
Items still open, each in `signoff/pending` with its figure: the top's
sampled DRC has drawn 384 of its 1,003 windows (38%) in four seeds, all
without a violation, and the lane's seven seeds 69 of 96 (72%). Known
weaknesses: six of the thirteen surviving mutants change only the time of
a search or skip, which no specified figure bounds; the SRAM views are
typical-only, so timing, power and drop that rest on them are estimates;
the change of `scan_en` between shift and capture is not timed.

## RTL freeze

The RTL is frozen at the commit "Assert the candidate loop's latency". Later
RTL changes need a reason from a report, a review or a failing test. The
outlines follow from 54% lane utilization and a strip of 3.6:1:

| Level | Outline | Die area | Core |
| --- | --- | --- | --- |
| `pli_lane` | 58.914 x 159.300 um | 9,385.0 um2 | 57.834 x 158.220 um (9,150.5 um2), 54.0% placed |
| `rila_pli` | 586.710 x 163.080 um, 3.598:1 | 95,680.7 um2 | 584.712 x 159.300 um |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-test; the sign-off command on 1.5's
sources at both levels (lock, design, bench, coverage, mutants), whose RTL
holds 1.1's, 1.3's and 1.4's patches, so their own function runs are
dropped, and `--only lock` on every other configuration; 1.0's lane through synthesis,
placement, clock tree and route with its checks and the cases that must
make them fail, the equivalence check of the placed lane against the RTL,
the lane's views, the own checks of the memory paths, the Vt mix, a scan
shift through every lane chain and the four-state reset check; the bad
cases of the flat timing, summed drop, cell breakdown and hand-off abstract
checks; and the sign-off command's early constraint checks at both levels.
For release 1.1 it runs the four-state bad cases of the patched RTL and the
bad case of the frozen-list check. For release 1.2 it runs the early
checks on both 1.2 configurations, the bad cases of the spares' exemption
and spread checks, and that of the release digests. For release 1.3 it
runs the early check of `rila_pli_r13` and the bad cases of the spares-in-use
and four-state checks. For release 1.4 it builds the gated lane through
routing, spares and views, proves its placed netlist equal to 1.4's RTL,
runs the early checks of `pli_lane_r14` (placed lane) and `rila_pli_r14`
(1.3's synthesis with the new lane's views), the four-state check on 1.4's
RTL and the bad cases of the power breakdown, arrival and figure checks.
For release 1.5 it runs the stray-beat runs on 1.5's sources and on 1.4's
RTL (where they must fail), builds 1.5's lane through its views, proves its
placed netlist equal to 1.5's RTL, runs the memory-path check on that lane,
the early checks of `pli_lane_r15` and `rila_pli_r15`, the four-state check
on 1.5's RTL and the bad case of 1.5's frozen-list check; the memory-path
check's bad cases include the split read enable of 5b1cf06's lane. The last
line counts the steps that passed and failed. On a clean clone of commit
103e5a9, with an empty `HOME`, it took 37 minutes and ended "52 passed, 0
failed", beside the clean-checkout `make signoff` of that commit on the same
machine.

`make signoff` builds release 1.5 from a clean checkout at a fixed thread
count (`SIGNOFF_THREADS`, 8). It first builds 1.0's lane and top to GDS,
1.1's changed top, 1.2's lane and top and 1.3's top, and checks that their
final DEF, netlist and GDS content equal the digests of those releases
(`signoff/release_digests.txt`, written by `make release-digests-write`),
so that their earlier SIGNOFF PASS stands, with the bad case of that check.
It then builds 1.5's lane and top (`make r15-layout`), runs the sign-off
command whole on `pli_lane_r15` and `rila_pli_r15`, with `--release` while
`signoff/pending` holds no row, the idle power runs of both
(`pli_lane_r15_idle`, `rila_pli_r15_idle`, `--only power`), and 1.5's own
checks (`R15_SIGNOFF_STEPS` in `eco/stray_fill/checks.mk`), each with its
bad case. A sign-off step
counts only on SIGNOFF PASS. `make signoff-1.4` is 1.4's release run as it
ran at 2b5b4db (1.4's lane, both 1.4 runs, the idle runs and 1.4's own
checks), `make signoff-1.5` runs 1.5's part alone on what the tree has
built, and `make signoff-1.0` to `make signoff-1.3` rebuild and sign off
the earlier releases again with their own checks. `signoff-1.0` and
`signoff-1.1` last ran in the clean-checkout run of release 1.1 (commit
9559e71, fast-forwarded to 7d1021e); `signoff-1.2` and `signoff-1.3` have
not run as such, while their steps ran as 1.2's `make signoff` at 84cc369
and 1.3's at 15d7333.

`make handoff` builds the views of release 1.5 into
`build/rila_pli_r15/handoff/` (on the mended tree, in the development
tree: 42 of 42 port arcs within 3 ps of the top's own timing at each
corner); `make handoff-1.4` builds
those of 1.4 into `build/rila_pli_r14/handoff/`, `make handoff-1.3` those
of release 1.3 into `build/rila_pli_r13/handoff/`, the spare maps with the
spares in use among them; `make handoff-1.2` builds those of 1.2, `make
handoff-1.0` those of 1.0 into `build/handoff/` and `make eco-handoff`
those of 1.1 into `build/rila_pli_eco1/handoff/` (see the integration
notes, section "Views"). Release 1.5's own targets are `make r15-sources`,
`r15-sim`, `r15-stray`, `r15-stray-before`, `r15-lanes6`, `r15-lane-layout`,
`r15-synth`, `r15-cones`, `r15-route`, `r15-final`, `r15-gds`,
`r15-picture`, `r15-layout`, `r15-drc-marks`, `r15-spread-top`,
`r15-power-lane`, `r15-flat-held-gates` and `r15-checks` (every own
check of 1.5). Release 1.3's own targets are `make r13-sources`, `r13-synth`,
`r13-difference`, `r13-metal-trial`, `r13-route`, `r13-final`, `r13-gds`,
`r13-layout`, `r13-masks`, `r13-used-spares`, `r13-spare-map`,
`r13-spread-top`, `r13-flat-timing`, `r13-loads` (which needs 1.2's top
sign-off run), `r13-sim`, `r13-probes` and `r13-checks` (every own check of
1.3). Release 1.2's own targets are `make
r12-lane`, `r12-top`, `r12-layout`, `r12-views-lane`, `r12-leakage`,
`r12-flat-timing`, `spares-spread-lane`, `spares-spread-top`,
`spares-map` and `r12-checks` (every own check of 1.2). Release 1.1's are
`make eco-sources`, `eco-synth`, `eco-route`, `eco-final`, `eco-gds`,
`eco-report`, `eco-sim`, `eco-wrap`, `eco-probes` and `eco-checks`. Other
targets: `make gds-lane`, `make views-lane`, `make gds-top` (which runs
`floorplan-top`, `place-top`, `clock-top`, `route-top` and `eco-top`),
`make picture-final`, `make flat-timing`, `make check-ir-sum`, `make
check-top-drop`, `make four-state`, `make budget-table`, `make
cell-breakdown`, `make sim` and `make parity` (the bench in the four-state
simulator and in the two-state build that sign-off uses), `make lanes6`
(the engine built with six lanes), `make model`.

## What you need

- The sign-off command `signoff`, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each runs.
- The ASAP7 platform of the open flow scripts at `$FLOW_HOME/platforms/asap7`,
  OpenROAD for the pictures and the top's drop check, and KLayout's Python
  module for the GDS.

## Contents

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | one SDC per level for the four modes |
| `flow/` | the Tcl flow library, per block setup, floorplan, placement, clock, route, ECO and hand-off files, and the GDS merge |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks and the generators of the plan's tables |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface, the integration notes, the scan and BIST note and the review table |
| `runs/` | run records, the runs table, the sign-off record and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
| `eco/queries_done/` | release 1.1: the patches, the cones script, the ECO stage, and its make includes |
| `eco/spares/` | release 1.2: the island sites, the spare stage, the spread check and spare map, the `scan_en` timing targets, and its make includes |
| `eco/unmapped_error/` | release 1.3: the patches, the patch in gates, the metal-only stage and splice, the mask count, the spares-in-use list, the bench probes, and its make includes |
| `eco/lane_power/` | release 1.4: the RTL and bench patches, the lane's layout, final stage and own checks, and its make includes |
| `eco/stray_fill/` | release 1.5: the RTL and bench patches, the lane's flow with its new pins, the top's ECO stage, cones, frozen list and DRC marks, and its make includes |
| `designs/` | the lane's design description and those of the changed engines of 1.1, 1.3, 1.4 and 1.5 |
