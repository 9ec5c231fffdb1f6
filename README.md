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
adds the core register `QUERIES_DONE` (0x07, the count of completed
queries) as a functional ECO on the routed top of release 1.0, with the
lanes unchanged (`eco/queries_done/`, record "QUERIES_DONE ECO").

<img src="runs/rila_pli_eco1_routed.png" alt="Routed changed top level of release 1.1: eight lanes around the central spine, signal layers M1 to M7" width="600">

Release 1.1: `pli_lane`, `rila_pli` (1.0, still buildable) and the changed
engine `rila_pli_eco1` each give **SIGNOFF PASS** in one `make signoff` run
from a clean clone (44 of 44 steps, 141 minutes on a shared machine), and
every own check of the changed engine passes, flat timing in every mode
included. The clone was made at 9559e71 and fast-forwarded to 7d1021e
before the changed engine's sign-off step, because 7d1021e corrects the
recorded power of `rila_pli_eco1` in `runs/signoff.csv` (it had been
recorded without the lanes); the two commits differ in that file and the
runs table only. One item stays open in `signoff/pending`: sampled DRC
coverage of the top (331 of 1,003 windows of the changed top in three
seeds, all clean).

## Targets and results

Every figure below is that of the changed engine of release 1.1, from one
`make signoff` run on a clean clone of commit 9559e71 (fast-forwarded to 7d1021e, see above) (`build/` an empty
link), at 8 layout threads, unless the row names another run. The run
record "Clean-checkout sign-off of release 1.1" gives its steps and times,
and `runs/table.rst` lists every run. The same run also rebuilt release
1.0 and signed it off again; 1.0's figures are in the record
"Clean-checkout sign-off".

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Union throughput | 8 IDs a cycle | 8,000 IDs per 1,000 cycles | bench, sign-off of `rila_pli_eco1` | met |
| Intersection rounds | one round every 2 cycles | 500 per 1,000 cycles | bench, sign-off of `rila_pli_eco1` | met |
| BIST of all 24 macros, ring reads included | 6,000 cycles at most | 3,171 cycles | bench, sign-off of `rila_pli_eco1` | met |
| `QUERIES_DONE` against the host's own count | after traffic, mid-traffic, across either reset alone, at the cycle of an accepted `res_last`, across the wrap | every check passes; 65,537 queries in the wrap run; 11 of 11 planted faults caught | bench (twelve runs), `make eco-probes`, record "Release 1.1 bench" | met |
| Bench, all twelve runs, RTL and gate level from random starts | pass | pass | sign-off of `rila_pli_eco1` (bench, gatesim) | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 16 of 20; lane 26 of 30 and 18 of 20; each survivor has a written reason | sign-off runs, records "Bench, mutants and coverage" and "Release 1.1 bench" | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | sign-off of `rila_pli_eco1` | met |
| Cells | about 190,000 (22,000 a lane, 14,000 top) | 22,396 a lane, 27,803 top at synthesis | sign-off runs | see note 1 |
| The change against 1.0's final top | ports, pins, pin order, outline, placement and clock tree kept but for the change | 589 cells added, 463 swept, 0 moved, 1,905 nets rerouted, within their bounds | sign-off of `rila_pli_eco1` (frozen, goals), record "QUERIES_DONE ECO" | met |
| Setup and hold, every mode, SS and FF, extracted | no violation | lane +44.1 ps setup (SS), +7.3 ps hold (FF); top, lanes by their views, +12.9 ps setup (SS), +8.5 ps hold (FF) | sign-off runs | met |
| Flat timing across both levels, every mode | closes | +5.0 ps setup at SS, +7.3 ps hold at FF, in func, mbist, shift and capture | `make eco-flat-timing`, record "Own checks of the changed top" | met |
| Lane utilization | 54% | 54.0% placed (56.0% with the tree and repair, as sign-off counts it) | `make check-floorplan-lane`, lane sign-off | met |
| Outlines at the RTL freeze | lane 9,386 um2, top 95,681 um2 at most | 9,385.0 and 95,680.7 um2 | sign-off runs (goals) | met |
| Channels between partitions | 12 um at most | 8 um | `make eco-check-floorplan-top` | met |
| Strip aspect ratio | about 3.6:1 | 586.71 x 163.08 um, 3.598:1 | `make eco-check-floorplan-top` | met |
| Layers | lanes M1 to M5, top signals to M7, M8 and M9 for power | as specified | floorplan checks, routing | met |
| Static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.44%, top 0.731% VDD and 0.506% VSS from the M9 straps to the lanes' landing pads; 1.161% and 0.942% together | sign-off runs, `make eco-check-ir-sum eco-check-top-drop` | met |
| Power at TT, workload | reported | 12.6 mW in the top's own cells, and 8 x 35.3 mW in the lanes | sign-off runs | reported |
| SLVT share | 28% of cells at most | 4.8% lane, 26.69% top alone, 8.97% flat | `make check-vt-lane eco-check-vt-top` | met |
| Scan chains | eight of at most 700 in each lane and at the top | lane 8 of 579 to 580; top chains 0 to 6 of 677 with a lockup latch in chain 0, chain 7 of 694; all 72 shift in simulation | `make scan-shift-lane eco-scan-shift-top` | met |
| Capture register within 15 um of the read pins, one BIST mux level | 15 um, one level, none on read data | 8.1 um at most, one level, none | `make eco-check-memory-paths` | met |
| No control output unknown after reset, four states | none | none in 25,924 cycles of the resets run, RTL and routed lanes | `make eco-four-state` | met |
| DRC | no violation | 0 at both levels; sampled windows drawn on the changed top: 331 of 1,003 in three seeds, 60 of the 73 windows with a new cell | sign-off runs, record "DRC coverage by seed" | open (coverage) |
| Hand-off views | every view from a clean checkout | GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a mode; 40 of 40 port arcs within 3 ps of the changed top's own timing at each corner | `make eco-handoff`, record "Own checks of the changed top" | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for `pli_lane` (29 checks), `rila_pli` (30) and `rila_pli_eco1` (31) | `make signoff` on a clean clone of 9559e71 (fast-forwarded to 7d1021e, see above) | met |

Note 1: the plan's estimate was 190,000 cells. At the first synthesis eight
lanes and the top came to 190,722, so `LANES` is 8. The lane has since grown
by its throughput fix and its kept wrappers, and the top is twice its
planned size because of the union merge network. It stays under its
ceiling of 28,000 cells at synthesis. The plan's section on cells breaks
the placed top down by origin.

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
RTL with its bad cases, and the bad case of the frozen-list check. The last
line counts the steps that passed and failed. On a clean clone of commit
4e39bec it took 19 minutes and ended "29 passed, 0 failed".

`make signoff` rebuilds both levels from a clean checkout to GDS at a fixed
thread count (`SIGNOFF_THREADS`, 8), checks the lane's supply feeds against
the top's layout, runs the sign-off command whole on the lane and then on
the top, and then the project's own checks on the final layouts: flat
timing in every mode at SS and FF, the summed and the top's static drop,
the four-state reset check, the floorplan checks, the memory paths, the Vt
mix, the scan shift through all 72 chains, the budgets table and the cell
breakdown of the plan, and the hand-off views, each with its bad case.
It then builds release 1.1 (the patched sources, their synthesis, the ECO
stage on 1.0's final top, 1.0's timing ECO stage again, the GDS, picture
and placement report), checks the frozen table's list of swept cells,
runs the sign-off command on `rila_pli_eco1`, and runs the own checks and
the hand-off views on the changed top. A sign-off step counts only on
SIGNOFF PASS. It runs outside CI and takes about 140 minutes on a machine
shared with other runs.

`make handoff` builds the views of release 1.0 for chip integration into
`build/handoff/`, and `make eco-handoff` those of release 1.1 into
`build/rila_pli_eco1/handoff/` (see the integration notes, section
"Views"). Release 1.1's own targets are `make eco-sources`, `eco-synth`,
`eco-route`, `eco-final`, `eco-gds`, `eco-report`, `eco-sim`, `eco-wrap`,
`eco-probes` and `eco-checks` (every own check of the changed top). Other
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
| `designs/` | the lane's design description and that of the changed engine |
