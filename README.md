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
cells"). It changes no RTL.

<img src="runs/rila_pli_r12_routed.png" alt="Routed top level of release 1.2: eight lanes around the central spine, signal layers M1 to M7" width="600">

Release 1.2 is commit 84cc369. On one clean clone of that commit,
`make signoff` passed all 34 of its steps in 105 minutes: it rebuilt
releases 1.0 and 1.1 and found their final layouts equal to their digests,
built 1.2, gave **SIGNOFF PASS** for `pli_lane_r12` and `rila_pli_r12`,
and ran every own check of 1.2. On the same clone, each level then gave
**SIGNOFF PASS** with the release bars (`signoff run --release`).
`signoff/pending` is empty: the DRC window coverage that 1.1 left open is
met at both levels.

## Targets and results

Every figure below is that of release 1.2, from the sign-off runs and own
checks of the clean-checkout `make signoff` at commit 84cc369 (`build/` an
empty link, 8 layout threads), unless the row names another run; its DEFs
are byte-identical to those of the development tree's runs, and its GDS
files equal theirs in layout content. The
record "Spare cells" gives the change and its figures, and
`runs/table.rst` lists every run.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Union throughput | 8 IDs a cycle | 8,000 IDs per 1,000 cycles | bench, sign-off of `rila_pli_r12` | met |
| Intersection rounds | one round every 2 cycles | 500 per 1,000 cycles | bench, sign-off of `rila_pli_r12` | met |
| BIST of all 24 macros, ring reads included | 6,000 cycles at most | 3,171 cycles | bench, sign-off of `rila_pli_r12` | met |
| `QUERIES_DONE` against the host's own count | after traffic, mid-traffic, across either reset alone, at the cycle of an accepted `res_last`, across the wrap | every check passes; 65,537 queries in the wrap run; 11 of 11 planted faults caught | bench (twelve runs), `make eco-probes`, record "Release 1.1 bench" | met |
| Bench, all twelve runs, RTL and gate level from random starts | pass | pass | sign-off of `rila_pli_r12` (bench, gatesim) | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 16 of 20; lane 26 of 30 and 18 of 20; each survivor has a written reason | sign-off runs, records "Bench, mutants and coverage" and "Release 1.1 bench" | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | sign-off of `rila_pli_r12` | met |
| Cells | about 190,000 (22,000 a lane, 14,000 top) | 22,396 a lane, 27,803 top at synthesis | sign-off runs | see note 1 |
| Spare cells | 1.5 to 2% of each level's placed cells, every logic cell within 40 um of a whole island | lane 25 islands, 1.76% (450 of 25,541), 22.9 um at worst; top 48 islands, 1.78% (864 of 48,510), 31.8 um at worst | `make spares-spread-lane spares-spread-top`, record "Spare cells" | met |
| The change against its start | ports, pins, pin order, outline, placement, clock tree and logic kept but for the spares | lane 502 cells added, 0 removed, moved or resized, 124 nets rerouted; top 971, 0, 0, 0 and 229; within their bounds | sign-off of `pli_lane_r12` and `rila_pli_r12` (frozen, goals) | met |
| Setup and hold, every mode, SS and FF, extracted | no violation | lane +44.1 ps setup (SS), +7.3 ps hold (FF); top, lanes by their views, +12.9 ps setup (SS), +8.5 ps hold (FF) | sign-off runs | met |
| Flat timing across both levels, every mode, `scan_en` timed in capture | closes | +5.2 ps setup at SS, +7.3 ps hold at FF, in func, mbist, shift and capture, port budgets counted from the top sign-off run's reference register; SE pins in capture +5.36 ns setup at SS, +89.8 ps hold at FF | `make r12-flat-timing`, record "Spare cells" | met |
| Lane utilization | 54% | 54.0% placed; 56.1% routed with the spares and 55.5% without, as the floorplan check counts cells and macros over the core | `make check-floorplan-lane r12-check-floorplan-lane` | met |
| Outlines at the RTL freeze | lane 9,386 um2, top 95,681 um2 at most | 9,385.0 and 95,680.7 um2 | sign-off runs (goals) | met |
| Channels between partitions | 12 um at most | 8 um | `make r12-check-floorplan-top` | met |
| Strip aspect ratio | about 3.6:1 | 586.71 x 163.08 um, 3.598:1 | `make r12-check-floorplan-top` | met |
| Layers | lanes M1 to M5, top signals to M7, M8 and M9 for power | as specified | floorplan checks, routing | met |
| Static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.441%, top 0.731% VDD and 0.506% VSS; 1.165% and 0.947% together | sign-off runs, `make r12-check-ir-sum r12-check-top-drop` | met |
| Power at TT, workload | reported | 294.95 mW with the lanes; the spares leak 5.70 uW in all | sign-off of `rila_pli_r12`, `make r12-leakage` | reported |
| SLVT share | 28% of cells at most | 4.67% lane, 26.17% top alone | `make r12-check-vt-lane r12-check-vt-top` | met |
| Scan chains | eight of at most 700 in each lane and at the top | lane 8 of 579 to 580; top chains 0 to 6 of 677 with a lockup latch in chain 0, chain 7 of 694; all 72 shift in simulation; spare flops on no chain | `make r12-scan-shift-lane r12-scan-shift-top` | met |
| Capture register within 15 um of the read pins, one BIST mux level | 15 um, one level, none on read data | 8.1 um at most, one level, none | `make r12-check-memory-paths` | met |
| No control output unknown after reset, four states | none | none in 25,924 cycles of the resets run, RTL and routed lanes | `make r12-four-state` | met |
| DRC | no violation | 0 at both levels; sampled windows drawn: lane 69 of 96, top 529 of 1,003, with 38 of 41 and 65 of 74 windows with spares | sign-off runs, record "DRC coverage by seed" | met |
| Hand-off views | every view from a clean checkout | GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a mode, spare maps; 42 of 42 port arcs, `scan_en` included, within 3 ps of the top's own timing at each corner; lane abstract equal to 1.0's | `make handoff r12-lef-same` | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for `pli_lane_r12` (30 checks) and `rila_pli_r12` (31), then both again with the release bars | `make signoff` and `signoff run --release` on a clean clone of 84cc369 | met |

Note 1: the plan's estimate was 190,000 cells. At the first synthesis eight
lanes and the top came to 190,722, so `LANES` is 8. The lane has since grown
by its throughput fix and its kept wrappers, and the top is twice its
planned size because of the union merge network. It stays under its
ceiling of 28,000 cells at synthesis. The plan's section on cells breaks
the placed top down by origin.

## Release 1.2

Release 1.2 adds spare islands to the lane and the top and a `scan_en`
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

It runs the reference model's self-test, the sign-off command on the sources
of both levels (lock, design, bench, coverage, mutants), the lane through
synthesis, placement, clock tree and route with its checks and the cases
that must make them fail, the equivalence check of the placed lane against
the RTL, the lane's views, the own checks of the memory paths, the Vt mix,
a scan shift through every lane chain and the four-state reset check, the
bad cases of the flat timing, summed drop, cell breakdown and hand-off
abstract checks, and the sign-off command's early constraint checks at both
levels. For release 1.1 it also runs the sign-off command on the changed
engine's sources (lock, design, bench, coverage, mutants; the three
function runs go side by side), the four-state reset check on the patched
RTL with its bad cases, and the bad case of the frozen-list check. For
release 1.2 it runs the sign-off command's early checks on both 1.2
configurations (the lane on the placed lane, the top on 1.1's synthesis
with the lane views that it builds), the bad cases of the spares'
exemption and spread checks, and that of the release digests. The last
line counts the steps that passed and failed. On a clean clone of commit c0ceef1, with an empty environment but for the
tool paths, it took 17 minutes and ended "33 passed, 0 failed".

`make signoff` builds every release from a clean checkout at a fixed
thread count (`SIGNOFF_THREADS`, 8): 1.0's lane and top to GDS, and 1.1's
changed top. It checks that their final DEF, netlist and GDS content equal
the digests of those releases (`signoff/release_digests.txt`, written by
`make release-digests-write`), so that their earlier SIGNOFF PASS stands,
with the bad case of that check. It then builds 1.2 (the spare stage on
each level, the lane's views with `scan_en` timed, the top's GDS and
picture), runs the sign-off command whole on `pli_lane_r12` and then on
`rila_pli_r12`, and runs the project's own checks on 1.2: the lane
abstract against 1.0's, the lane's supply feeds against the top's layout,
the spares' spread and the exemption's bad cases, their leakage, flat
timing in every mode at SS and FF with the `scan_en` report, the summed
and the top's static drop, the four-state reset check, the floorplan checks
of both levels, the memory paths, the Vt mix, the scan shift through all 72
chains, the budgets table, the cell breakdown and the hand-off views, each
with its bad case. A sign-off step counts only on SIGNOFF PASS.
`make signoff-1.0` and `make signoff-1.1` rebuild and sign off the earlier
releases again with their own checks; they last ran in the clean-checkout
run of release 1.1 (commit 9559e71, fast-forwarded to 7d1021e).

`make handoff` builds the views of release 1.2 for chip integration into
`build/rila_pli_r12/handoff/`, the spare maps among them; `make
handoff-1.0` builds those of 1.0 into `build/handoff/` and `make
eco-handoff` those of 1.1 into `build/rila_pli_eco1/handoff/` (see the
integration notes, section "Views"). Release 1.2's own targets are `make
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
| `designs/` | the lane's design description and that of the changed engine |
