# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 for 1.0 GHz as a top level, one front-end partition and
four copies of a lane partition, with 48 SRAM macros.

<img src="doc/images/brb_top.png" width="600" alt="Top level, routed">

The picture shows the routed top level from its final GDS: the front end at
the west edge and the four lanes (outlined in blue) with their macro columns
(grey), the top-level cells in the channels (orange), the top's own M6 and M7
signal routes and the pins (red). `make images` redraws it and the pictures of
the lane (`doc/images/brb_lane.png`) and the front end
(`doc/images/brb_frontend.png`).

The RTL is frozen, and the outline was set from its synthesis: a 2:1 die of
613.44 x 306.72 um, with partitions of 285.12 um height that start at 52%
utilization. Every level has been routed to GDS from a clean checkout by
`make signoff` and run through the whole sign-off. The front end is signed
off (SIGNOFF PASS). The lane is open on one item, its mutant check (25 of 30
caught against 26), and the top, which passes all of its own checks, is open
with it, because its levels check takes the lane's verdict. The lane's item
stands in `signoff/pending`. Flat timing and the partition port budgets have
misses, which are listed below and in `signoff/pending`.

## Targets and Results

The targets of the specification are listed below against what was measured,
with the run of `runs/` that measured each. Slack is the worst over the
`func`, `shift` and `capture` modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0 ps or better | lane +29.1 ps, front end +19.4 ps, top +1.1 ps | R3, F2, T6 |
| Hold at FF | 0 ps or better | lane +12.9 ps, front end +12.0 ps, top +15.1 ps | R3, F2, T6 |
| Flat timing, both netlists and every SPEF | setup at SS and hold at FF met | setup +3.9 ps at SS; hold at FF met on every functional path, -0.1 ps on one scan-input path | L2 |
| Partition port paths, flat | within the partitions' budgets | misses: 9 dispatch inputs of lane 1 up to 7.7 ps under the 50 ps minimum at FF, and the 20 scan inputs over their func-mode budget at SS | L2 |
| Outline | 2:1, 52% starting utilization, channels at most 12 um | 613.44 x 306.72 um; lane 52.0%, front end 52.0%; channels 6.0 to 10.8 um | S3, M4 |
| Static IR drop | top 1.5%, each partition 1.0% | top 1.29%, lane 0.66%, front end 0.44% | T6, R3, F2 |
| SLVT share | at most 35% of cells | unit 17.6% (lane 18.9%, front end 13.6%, top 10.7%) | M4 |
| Skew at the flip-flops, SS | \- | lane 43.7 ps, front end 22.1 ps, top 29.6 ps | M4 |
| Lane pin map | one map for four placements, no feedthrough | 548 pins traced, 0 faults, 0 feedthroughs | M4 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) | R3 |
| Bench on RTL and netlists | every run passes | 15 of 15 at the top; gate-level 22 of 22 at every level | R3, F2, T6 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.6%, lane 98.4% and 96.5%, front end 100% and 100% | T6, R3, F2 |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 27 and 17, front end 27 and 19, lane 25 and 15 | T6, F2, R3 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level | R3, F2, T6 |
| Scan shift through every chain | all 24 chains | 24 of 24 at the top, 4 of 4 in each partition | M4 |
| Cells, synthesized | estimates 24,000 / 20,000 / 10,000 | lane 34,520, front end 17,084, top 9,284 | S3 |

## Using the Repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on every level (limits, design
description, bench and coverage, with the mutants at the top), the four-state reset check
and the macro model check, the lane's flow through placement with its flow and
floorplan checks and the equivalence proof of its placed netlist against the
RTL, and the early sign-off of every level. Other targets:

| Target | What it does |
|---|---|
| `make place-brb_lane`, `place-brb_frontend`, `place-brb_top` | Synthesis, floorplan and placement of one level |
| `make timing-LEVEL` | Timing report of the placed level |
| `make function` | Sign-off function checks of every level |
| `make early` | Early sign-off of the partitions |
| `make signoff` | Every level to GDS, the partitions' views, the whole sign-off of every level and the project's own checks; `RECORD=--record` renews `runs/signoff.csv` |
| `make gds-LEVEL`, `make views-LEVEL` | One level to GDS; a partition's LEF and its Liberty view at each corner |
| `make flat-timing` | Flat timing of the whole unit at SS and FF, with the partition port budgets |
| `make metrics`, `make pin-map` | Utilization, clock arrival and SLVT share of each level; the lane pin map |
| `make scan-shift` | Shift simulation through every scan chain of the final netlists |
| `make xcheck`, `make sram-model` | The project's own simulation checks |
| `make images` | The layout pictures in `doc/images` |

Python's `model/gen_cases.py` writes the bench's vectors into `tests/cases`
from the reference model, `model/brb_model.py`.

The project needs the installed sign-off command `signoff`, which judges every
level against the limits in `signoff/` (`signoff help` describes it), and the
tools named in `tools/README.rst`, which also says which tool runs each step.
The flow is OpenROAD-flow-scripts with the project's own hooks.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, architecture, clocks, memories |
| `doc/interface.rst` | Ports, registers, resets and ordering rules |
| `doc/budgets.rst` | Credit loops, repeaters, port budgets and outline |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/integration.rst` | Notes for chip integration |
| `runs/README.rst` | Table of runs and their records |

## Open Items

Items that sign-off does not pass yet stand in `signoff/pending` with their
reasons. The flat timing misses are in the flat timing record of `runs/`.
