# Rila-PLI

Rila-PLI is a posting-list intersection engine for a search-serving
accelerator, built in ASAP7 at 1.125 GHz. It takes a query of up to eight
sorted, delta-compressed lists of 32-bit document IDs, fetches their blocks
from the memory-fetch fabric, and returns the IDs common to all lists
(intersection, one candidate round every two cycles) or the IDs of any list
(union, eight IDs a cycle). It is built as a hierarchy: one lane partition
`pli_lane` with three SRAMs, hardened once and placed eight times, under the
top `rila_pli`, which holds the candidate tree, the union merge network, the
sequencer of four query slots, the fill and request paths, the register-ring
node and the memory BIST.

![Routed top level: eight lanes around the central spine, signal layers M1 to M7](runs/rila_pli_routed.png)

The RTL is frozen (see "RTL freeze" in `doc/plan.rst`). Both levels are
routed to GDS, the lane's whole sign-off run gives SIGNOFF PASS, and the
top's gives SIGNOFF OPEN. The design is **not signed off**. The top is open
on its static drop alone, where the sign-off command puts each lane's
current at the centre of each of its strap pins (a pending row marked
`tool:`); the project's own drop check, which spreads that current along
the straps, stands in and passes (0.52% at the top, 0.96% with the lane).
Flat timing misses by 19.8 ps on two output ports whose budget reference
moves to a lane register when the lanes are flat. Every open item is listed
below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at the commit "Assert the candidate loop's latency". Later
RTL changes need a reason from a report, a review or a failing test. The
outlines follow from 54% lane utilization and a strip of 3.6:1:

| Level | Outline | Die area | Core |
| --- | --- | --- | --- |
| `pli_lane` | 58.914 x 159.300 um | 9,385.0 um2 | 57.834 x 158.220 um (9,150.5 um2), 54.0% placed |
| `rila_pli` | 586.710 x 163.080 um, 3.598:1 | 95,680.7 um2 | 584.712 x 159.300 um |

## Targets and results

Each figure names the run that gave it. Run records are in `runs/`, and
`runs/table.rst` lists every run. "Lane sign-off" is the whole run
`signoff run signoff/pli_lane.toml --record` on the routed lane, and "Top
sign-off" the whole run on the routed top (records in `runs/`).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Union throughput | 8 IDs a cycle | 8,000 IDs per 1,000 cycles | lane sign-off, bench | met |
| Intersection rounds | one round every 2 cycles | 500 per 1,000 cycles | lane sign-off, bench | met |
| BIST of all 24 macros, ring reads included | 6,000 cycles at most | 3,171 cycles | lane sign-off, bench | met |
| Bench, all ten runs, RTL and gate level from random starts | pass | pass | lane sign-off (bench, gatesim) | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic, at each level | lane 26 of 30 and 18 of 20, top 27 of 30 and 16 of 20 | lane and top sign-off | met |
| Coverage | 90% of lines and branches | pass at both levels | lane and top sign-off | met |
| Cells | about 190,000 (22,000 a lane, 14,000 top) | 22,387 a lane, 27,497 top at synthesis | lane sign-off, synthesis counts | see note 1 |
| Setup and hold, every mode, SS and FF, extracted | no violation | lane: +44.1 ps setup (SS), +7.3 ps hold (FF); top, lanes by their views: +15.1 ps setup (SS), +8.5 ps hold (FF) | lane and top sign-off | met |
| Lane utilization | 54% | 54.0% placed (56.0% with the tree and repair, as sign-off counts it) | floorplan check, lane sign-off | met |
| Channels between partitions | 12 um at most | 8 um | floorplan check | met |
| Strip aspect ratio | about 3.6:1 | 586.71 x 163.08 um, 3.598:1 | floorplan check | met |
| Layers | lanes M1 to M5, top signals to M7, M8 and M9 for power | as specified | floorplan checks, routing | met |
| SLVT share | 28% of cells at most | 4.8% lane, 26.7% top alone, 9.0% flat | own checks on the final layouts | met |
| Scan chains | eight of at most 700 in each lane and at the top | lane 8 of 579 to 580; top 8 of 677 to 678 with a lockup latch; all 72 shift in simulation | own checks on the final netlists | met |
| Static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.44% fed at the top's landings; top 2.69% by sign-off with each lane's current at its strap centres, 0.52% by the own check with it along the straps; 0.96% in all | lane and top sign-off, `make check-top-drop` | open (tool) |
| Capture register within 15 um of the read pins, one BIST mux level | 15 um, one level, none on read data | 8.1 um at most, one level, none | own checks on the routed lane | met |
| No control output unknown after reset, four states | none | none in 25,926 cycles of the resets run, RTL and routed lanes | `make four-state` | met |
| Flat timing across both levels, every mode | closes | every register-to-register path passes (+7.3 ps hold at FF); two output ports -19.8 ps at SS against a lane register as the budget reference | `make flat-timing` | open |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 27 checks; top: SIGNOFF OPEN, 28 checks pass, open on ir | lane and top sign-off | open at the top |

Note 1: the plan's estimate was 190,000 cells. At the first synthesis eight
lanes and the top came to 190,722, so `LANES` is 8. The lane has since grown
by its throughput fix and its kept wrappers, and the top is twice its
planned size because of the union merge network. It stays under its
ceiling of 28,000.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command on the sources
of both levels (lock, design, bench, coverage, mutants), the lane through
synthesis, placement, clock tree and route with its checks and the cases
that must make them fail, the equivalence check of the placed lane against
the RTL, the lane's views, the own checks of the memory paths, the Vt mix,
a scan shift through every lane chain and the four-state reset check, the
bad cases of the flat timing and summed IR drop checks, and the sign-off
command's early constraint checks at both levels. The last line counts the
steps that passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command whole on the lane and then on the top, and then the
project's own checks on the final layouts: flat timing, the summed IR drop,
the four-state reset check, the floorplan checks, the memory paths, the Vt
mix and the scan shift through all 72 chains. A sign-off step counts only
on SIGNOFF PASS. It runs outside CI. The figures here come from its steps
run one by one on the same tree, and by their times the whole target takes
about 80 minutes on 8 threads, most of it in the top's sign-off run; it has
not yet been run end to end from a clean checkout.

Other targets: `make gds-lane`, `make views-lane`, `make gds-top` (which
runs `floorplan-top`, `place-top`, `clock-top`, `route-top` and `eco-top`),
`make picture-final`, `make flat-timing`, `make check-ir-sum`, `make
four-state`, `make sim` and `make parity` (the bench in the four-state
simulator and in the two-state build that sign-off uses), `make lanes6`
(the engine built with six lanes), `make model`.

## What you need

- The sign-off command `signoff`, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each runs.
- The ASAP7 platform of the open flow scripts at `$FLOW_HOME/platforms/asap7`,
  OpenROAD for the pictures and KLayout's Python module for the GDS.

## Contents

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | one SDC per level for the four modes |
| `flow/` | the Tcl flow library, per block setup, floorplan, placement, clock, route and ECO files, and the GDS merge |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface, the review table and the integration notes |
| `runs/` | run records, the runs table, the sign-off record and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
