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
memory BIST. The engine is a strip of 586.71 x 163.08 um.

<img src="runs/rila_pli_routed.png" alt="Routed top level: eight lanes around the central spine, signal layers M1 to M7" width="600">

Both levels give **SIGNOFF PASS** in one `make signoff` run from a clean
checkout of commit 74422aa, and every own check of that run passes,
flat timing across both levels in every mode at SS and FF included
(record "Clean-checkout sign-off"). The RTL is frozen. One item stays open
in `signoff/pending`: the top's sampled DRC has drawn 38% of its windows
in four seeds, all clean. The release verdicts are below.

## Targets and results

Every figure below comes from one `make signoff` run on a clean clone of
commit 74422aa (`build/` an empty link), at 8 layout threads, unless the
row names another run. The run record "Clean-checkout sign-off" gives its
steps, times and report excerpts, and `runs/table.rst` lists every run.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Union throughput | 8 IDs a cycle | 8,000 IDs per 1,000 cycles | bench, both sign-off runs | met |
| Intersection rounds | one round every 2 cycles | 500 per 1,000 cycles | bench, both sign-off runs | met |
| BIST of all 24 macros, ring reads included | 6,000 cycles at most | 3,171 cycles | bench, both sign-off runs | met |
| Bench, all ten runs, RTL and gate level from random starts | pass | pass | both sign-off runs (bench, gatesim) | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic, at each level | lane 26 of 30 and 18 of 20, top 27 of 30 and 16 of 20; each survivor has a written reason | both sign-off runs, record "Bench, mutants and coverage" | met |
| Coverage | 90% of lines and branches | top 99.3% of lines, 98.8% of branches | top sign-off | met |
| Cells | about 190,000 (22,000 a lane, 14,000 top) | 22,396 a lane, 27,497 top at synthesis; 48,373 top cells placed | both sign-off runs, `make cell-breakdown` | see note 1 |
| Setup and hold, every mode, SS and FF, extracted | no violation | lane +44.1 ps setup (SS), +7.3 ps hold (FF); top, lanes by their views, +15.1 ps setup (SS), +8.5 ps hold (FF) | both sign-off runs | met |
| Flat timing across both levels, every mode | closes | +12.5 ps setup at SS, +7.3 ps hold at FF, in func, mbist, shift and capture | `make flat-timing`, record "Flat timing" | met |
| Lane utilization | 54% | 54.0% placed (56.0% with the tree and repair, as sign-off counts it) | `make check-floorplan-lane`, lane sign-off | met |
| Outlines at the RTL freeze | lane 9,386 um2, top 95,681 um2 at most | 9,385.0 and 95,680.7 um2 | both sign-off runs (goals) | met |
| Channels between partitions | 12 um at most | 8 um | `make check-floorplan-top` | met |
| Strip aspect ratio | about 3.6:1 | 586.71 x 163.08 um, 3.598:1 | `make check-floorplan-top` | met |
| Layers | lanes M1 to M5, top signals to M7, M8 and M9 for power | as specified | floorplan checks, routing | met |
| Static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.44%, top 0.727% VDD and 0.506% VSS from the M9 straps to the lanes' landing pads; 1.16% and 0.95% together | both sign-off runs, `make check-ir-sum`, `make check-top-drop` | met |
| Power at TT, workload | reported | 294.9 mW, of which 8 x 35.3 mW in the lanes | both sign-off runs | reported |
| SLVT share | 28% of cells at most | 4.8% lane, 26.7% top alone, 9.0% flat | `make check-vt-lane check-vt-top` | met |
| Scan chains | eight of at most 700 in each lane and at the top | lane 8 of 579 to 580; top 8 of 677 to 678 with a lockup latch; all 72 shift in simulation | `make scan-shift-lane scan-shift-top` | met |
| Capture register within 15 um of the read pins, one BIST mux level | 15 um, one level, none on read data | 8.1 um at most, one level, none | `make check-memory-paths` | met |
| No control output unknown after reset, four states | none | none in 25,926 cycles of the resets run, RTL and routed lanes | `make four-state` | met |
| DRC | no violation | 0 at both levels; sampled windows drawn: lane 69 of 96 in seven seeds, top 384 of 1,003 in four | both sign-off runs, record "DRC coverage by seed" | open (coverage) |
| Hand-off views | every view from a clean checkout | GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a mode; 40 of 40 port arcs within 3 ps of the top's own timing at each corner | `make handoff`, record "Engine hand-off views" | met |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `make signoff` on a clean clone of 74422aa | met |

Note 1: the plan's estimate was 190,000 cells. At the first synthesis eight
lanes and the top came to 190,722, so `LANES` is 8. The lane has since grown
by its throughput fix and its kept wrappers, and the top is twice its
planned size because of the union merge network. It stays under its
ceiling of 28,000 cells at synthesis. The plan's section on cells breaks
the placed top down by origin.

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
levels. The last line counts the steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS at a fixed
thread count (`SIGNOFF_THREADS`, 8), checks the lane's supply feeds against
the top's layout, runs the sign-off command whole on the lane and then on
the top, and then the project's own checks on the final layouts: flat
timing in every mode at SS and FF, the summed and the top's static drop,
the four-state reset check, the floorplan checks, the memory paths, the Vt
mix, the scan shift through all 72 chains, the budgets table and the cell
breakdown of the plan, and the hand-off views, each with its bad case. A
sign-off step counts only on SIGNOFF PASS. It runs outside CI and takes
about 80 minutes on a machine of its own.

`make handoff` builds the engine's views for chip integration into
`build/handoff/` (see the integration notes, section "Views"). Other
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
