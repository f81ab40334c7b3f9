# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 for 1.0 GHz as a top level, one front-end partition and
four copies of a lane partition, with 48 SRAM macros.

![Top level after placement](doc/images/brb_top_placed.png)

The picture shows the top level after placement (run P3 in `runs/`), with the
front end at the west edge, the four lanes and the top-level logic in the
channels. The partitions are drawn as their budget views. `make images`
redraws it and the lane's own picture, `doc/images/brb_lane_placed.png`.

The design is **not signed off**. Every level has been placed, and the lane has
been routed to GDS and run through the whole sign-off once (run R1), with the
misses listed in `signoff/pending`. The front end's and the top's back end
are still to come.

## Targets and Results

The targets of the specification are listed below against what was measured,
with the run of `runs/` that measured each.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.0 GHz, WNS no worse than -50 ps | lane -18.6 ps, front end -13.9 ps, top +12.3 ps | P1, P2, P3 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) | B2 |
| Bench on the RTL | every run passes | 11 of 11 runs pass, 13 s of simulation | B2 |
| Mutants caught, all modules | at least 26 of 30 | top 27, front end 27, lane 26 | M1b, M2b, M2c |
| Mutants caught, control logic | at least 14 of 20 | top 17, front end 19, lane 15 | M1b, M2b, M2c |
| Cells, synthesized | estimates 24,000 / 20,000 / 10,000 | lane 35,336, front end 17,068, top 9,270 | S2 |
| SLVT share | at most 35% of cells | lane 10.3%, front end 11.7% (placed) | P1, P2 |
| Lane, routed: setup at SS, hold at FF | 0 ps or better | +16.1 ps, -17.3 ps (93 input ports) | R1 |
| Lane, routed: router violations, DRC, LVS | none | 0, 0, pass | R1 |
| Lane, static IR drop | at most 1.0% | 0.47% | R1 |
| Lane, clock-pin slew at TT | at most 60 ps | 81.8 ps on 29 of 6,473 pins | R1 |
| Front end and top: routing, IR drop, DRC, LVS; outline; flat timing | see the specification | not yet measured | - |

## Using the Repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on every level (limits, design
description and bench, with the mutants at the top), the four-state reset check
and the macro model check, the lane's flow through placement with its flow and
floorplan checks and the equivalence proof of its placed netlist against the
RTL, and the early sign-off of every level. Other targets:

| Target | What it does |
|---|---|
| `make place-brb_lane`, `place-brb_frontend`, `place-brb_top` | Synthesis, floorplan and placement of one level |
| `make timing-LEVEL` | Timing report of the placed level |
| `make function` | Sign-off function checks of every level |
| `make early` | Early sign-off of the partitions |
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
reasons. The partitions' timing views at the top level are still budget
stand-ins, one view for every corner, so the top's early sign-off lists the
derate of those instances as open.
