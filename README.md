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

![Placed top level: eight lanes around the central spine](runs/rila_pli_placed.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans with their scan chains stitched, and the lane
has a clock tree and a clean route. The top has its clock tree and a global
route, and the lane has a GDS and a whole sign-off run. The top's detailed
route and GDS, flat timing, the top's IR drop and its whole sign-off run are
the next work, and every
open target is listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it. Run records are in `runs/`, and
`runs/table.rst` lists every run.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Union throughput | 8 IDs a cycle | 8,000 IDs per 1,000 cycles | bench run workload | met |
| Intersection rounds | one round every 2 cycles | 500 per 1,000 cycles | bench run workload | met |
| BIST of all 24 macros, ring reads included | 6,000 cycles at most | 3,171 cycles | bench run mbist | met |
| Bench, all ten runs | pass | pass in the sign-off build at both levels | CI | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic, at each level | top 27 and 16, lane 26 and 18 | bench, mutants and coverage | met |
| Coverage (bar from RTL freeze) | 90% of lines and branches | 99.3% and 98.8% | bench, mutants and coverage | met |
| Cells | about 190,000 (22,000 a lane, 14,000 top) | 22,399 a lane, 27,497 top, 206,689 in all | synthesis counts, lane memory paths | see note 1 |
| Flops for eight chains of 700 | 5,600 a level at most | 4,639 a lane, 5,421 top | synthesis counts | met |
| Setup at SS, placed, ideal clocks | 888.8 ps, -44 ps or better at placement | +34.6 ps lane, +53.7 ps top (-35.5 ps on the top's global routes) | lane memory paths, top Vt recovery | met at placement |
| Setup and hold after the clock tree and routing | no violation at SS and FF | lane, routed and extracted: +25.1 ps setup at SS, +7.1 ps hold at FF, no router violation; top after its tree, on global routes: +8.5 ps and +8.1 ps | lane clock tree and routing, top clock tree | met in the lane, open at the top (no detailed route) |
| Lane utilization | 54% | 55.8% (check tolerance 2.5 points) | lane memory paths | met |
| Channels between partitions | 12 um at most | 8 um | top placement | met |
| Strip aspect ratio | about 3.6:1 | 590.6 x 156.6 um, 3.77:1 | top placement | see note 2 |
| Layers | lanes M1 to M5, top signals to M7, M8 and M9 for power | as specified | floorplan checks | met |
| SLVT share | 28% of cells at most | 13.0% lane, 24.2% top alone | own checks, top Vt recovery | met |
| Scan chains | eight of at most 700 in each lane and at the top | lane: 8 of 579 to 580; top: 8 of 677 to 678 with a lockup latch; all 72 shift in simulation | top scan chains | met |
| Static IR drop | 2% (0.5% lane, 1.5% top) | lane 1.14% at the register-file supply pins, fed at the top's landings; top not measured | lane sign-off | open |
| Capture register within 15 um of the read pins, one BIST mux level | 15 um, one level, none on read data | 7.4 um at most, one level, none | lane memory paths | met |
| Flat timing across both levels, every mode | closes | not run | none yet | open |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF OPEN, 25 checks pass (slack, DRC, LVS, routing, equivalence among them), open on gate-level simulation, IR drop and the record; top: sources and early checks only | lane sign-off, CI | open |

Note 1: the plan's estimate was 190,000 cells. At the first synthesis eight
lanes and the top came to 190,722, so `LANES` is 8. The lane has since grown
by its throughput fix and its kept wrappers, and the top is twice its planned
size because of the union merge network. It stays under its ceiling of
28,000.

Note 2: the lane grew to 59.40 x 152.82 um to hold 54% utilization after
the throughput fix, and the channels were narrowed to 8 um to keep the strip
near its ratio. It is 5% longer than 3.6:1.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command on the sources
of both levels (lock, design, bench, mutants), the lane through synthesis
and placement with its checks and the cases that must make them fail, the
equivalence check of the placed lane against the RTL, the lane's views, the
own checks of the memory paths, the Vt mix and a scan shift through every
lane chain, and the sign-off command's early constraint checks at both
levels. The last line counts the steps that passed and failed.

Other targets: `make synth-lane`, `make place-lane`, `make views-lane`,
`make synth-top`, `make place-top`, `make sim` and `make parity` (the bench
in the four-state simulator and in the two-state build that sign-off uses),
`make lanes6` (the engine built with six lanes), `make model`.

## What you need

- The sign-off command `signoff`, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each runs.
- The ASAP7 platform of the open flow scripts at `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | one SDC per level for the four modes |
| `flow/` | the Tcl flow library, per block setup, floorplan, placement, clock and ECO files |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface, the review table and the integration notes |
| `runs/` | run records, the runs table and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
