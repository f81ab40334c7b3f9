# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 for 1.0 GHz as a top level, one front-end partition and
four copies of a lane partition, with 48 SRAM macros. Release 1.3, built
from commit a9bd198 by one `make signoff` from a clean checkout, implements
release 1.2's function, with the per-lane framing error counts, from
synthesis at every level, and holds clusters of spare cells at every level
for later metal-only changes. The front end is signed off (SIGNOFF PASS).
The lane is not signed off on one item alone, its mutant check (25 of 30
caught against 26), and the top is not signed off on that item alone,
through its levels check, which takes the lane's verdict. That item stands
in `signoff/pending`. The project's spare-cell report fails the top, whose
spare cells take 4.79% of its cell area against 3%, and lane 0's clock lands
3.7 ps more than one buffer after the top's mean at FF. Flat timing meets
setup and hold at both corners, and every partition port path meets the
budget that its partition closed to.

<img src="doc/images/brb_top.png" width="600" alt="Top level, routed">

The picture shows the routed top level from the release's final GDS: the
front end at the west edge and the four lanes (outlined in blue) with their
macro columns (grey), the top-level cells in the channels (orange), the top's
spare-cell clusters (green), the top's own M6 and M7 signal routes and the
pins (red). `make images` redraws it and the pictures of the lane
(`doc/images/brb_lane.png`) and the front end (`doc/images/brb_frontend.png`),
which mark their own clusters.

The RTL is frozen, and the outline was set from its synthesis: a 2:1 die of
613.44 x 306.72 um, with partitions of 285.12 um height that start at 52%
utilization.

## Targets and Results

The targets of the specification are listed below against what the release
build measured (commit a9bd198; runs R11, F10, T21, L14 and M11 of `runs/`).
Slack is the worst over the `func`, `shift` and `capture` modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0 ps or better | lane +31.4 ps, front end +23.1 ps, top +28.7 ps | R11, F10, T21 |
| Hold at FF | 0 ps or better | lane +13.4 ps, front end +13.5 ps, top +8.3 ps | R11, F10, T21 |
| Flat timing, every netlist and joined SPEF | setup at SS and hold at FF met | setup +24.7 ps at SS, hold +10.5 ps at FF | L14 |
| Partition port paths, flat | within the partitions' budgets | every path met at both corners; worst port path +34.1 ps at SS, +10.5 ps at FF | L14 |
| Outline | 2:1, 52% starting utilization, channels at most 12 um | 613.44 x 306.72 um, unchanged since the RTL freeze; channels 6.0 to 10.8 um | S3, T21 |
| Static IR drop | top 1.5%, each partition 1.0% | top 1.29%, lane 0.69%, front end 0.44% | T21, R11, F10 |
| SLVT share | at most 35% of cells | unit 13.3% of 212,147 cells (lane 14.3%, front end 12.1%, top 5.5%) | M11 |
| Lane pin map | one map for four placements, no feedthrough | 548 pins traced, 0 faults, 0 feedthroughs | M11 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) | R11, T21 |
| Bench on RTL and netlists | every run passes | every bench item at every level; gate-level 24 of 24 at every level | R11, F10, T21 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.6%, lane 98.4% and 96.5%, front end 100% and 100% | T21, R11, F10 |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 27 and 17, front end 27 and 19, lane 25 and 15 | T21, F10, R11 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level | R11, F10, T21 |
| Scan shift through every chain | all 24 chains | 24 of 24 at the top, 4 of 4 in each partition; the framing error counts on the top's chains | M11 |
| Spare cells | each function within 20 um of every cell, at most 3% of the cell area | farthest 18.90, 19.20 and 19.14 um; lane 1.61%, front end 0.97%, top 4.79% (over) | M11 |
| Cells, synthesized | planned from the frozen RTL | lane 34,509, front end 17,080, top 9,479 | R11, F10, T21 |

## Release 1.3

Release 1.3 is the build of commit a9bd198, run by
`make signoff RECORD=--record THREADS=8` from a fresh clone with an empty
build folder (3,860 s; `runs/release.rst`, section 4). It is the next base
after release 1.2: release 1.2's function implemented from synthesis at every
level, with the register file's framing error counts patched in by make
(`eco/`), its 32 count flip-flops on the top's scan chains, and no unread
logic of the ECO left. The outline, partition placements, macro places,
power grid, budgets and pin maps are release 1.2's, and the top's ports, pins
and pin order and each partition's pins equal release 1.2's (compared with
its DEF, LEF views and `doc/pins/`).

Every level holds spare-cell clusters (two NAND2, two NOR2, two inverters,
AOI22, OAI22, XOR2, buffer, scan flip-flop, clock gate and a tie cell),
placed after global placement by `flow/common/spare_cells.tcl` over every
part of the rows and fixed after legalization: 73 clusters in a lane, 28 in
the front end and 86 at the top (specification, section 12). `make
spare-report` checks them in each level's final DEF. The lanes' clock
crossings are drawn wide and the balance measures on global routes
(`runs/clock_balance.rst`).

Against release 1.2, setup at SS is +31.4, +23.1 and +28.7 ps in the lane,
front end and top (+34.2, +20.2 and +25.2 ps), hold at FF +13.4, +13.5 and
+8.3 ps (+14.1, +11.7 and +6.9 ps), flat timing +24.7 ps at SS and +10.5 ps
at FF (+27.9 and +11.3 ps), IR drop 1.29% and power 260.8 mW at the top
(1.30% and 262.0 mW). The scan shift
passes through all 24 chains, and the hand-off's view check on 457 ports at
both corners. The build's `make signoff` exited with status 2 on one project
check, the spare-cell report.

Open, with their figures and causes:

| Item | Figure | Cause |
|---|---|---|
| Lane mutants (and the top's levels check through it) | 25 of 30 caught, against 26 | Five survivors that change no output at three pyramid levels by the analysis of the mutants record, after three attempts (runs M2b, M3, M5); not proved; in `signoff/pending` |
| Top's spare-cell share | 4.79% of the top's cell area, against 3% | The top's cells line about 1,800 um of channels, so the 20 um reach needs about 70 clusters (3.9%) however they are placed; the reach was kept (`runs/release.rst`, section 4.5) |
| Lane 0's clock at FF | 16.5 ps after the top's mean, one buffer being 12.8 ps | The top's own tree came out 37 ps shorter than in run T20, and the balance can only delay a partition (`runs/release.rst`, section 4.6) |

Chip integration takes every layer of every level anew from release 1.3,
with renewed Liberty views and scan chain lengths; the pins and outline do
not change (`doc/integration.rst`).

## Earlier Releases

Each release is rebuilt from its own commit, in a fresh clone with an empty
build folder, by `git checkout COMMIT` and `make signoff`, and its views by
`make handoff`. The flows of the earlier releases stay in their commits.

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | a23d1c7 | First release of the frozen RTL | `runs/release.rst`, section 1 |
| 1.1 | bb28074 | Read stream's margin recovered, top's own views, per-mode SDC | `runs/release.rst`, section 2 |
| 1.2 | ea2c507 | `FRAME_ERRORS` as a functional ECO of release 1.1's routed top, handed off in `build/handoff/eco` | `runs/release.rst`, section 3, and `runs/eco.rst` |
| 1.3 | a9bd198 | Release 1.2's function from synthesis, spare cells at every level | `runs/release.rst`, section 4 |

## Using the Repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on every level (limits, design
description, bench and coverage, with the mutants at the top, whose sources
carry the patch in `eco/`), the four-state reset check and the macro model
check, the lane's flow through placement with
its flow and floorplan checks and the equivalence proof of its placed netlist
against the RTL, and the early sign-off of every level. Other targets:

| Target | What it does |
|---|---|
| `make place-brb_lane`, `place-brb_frontend`, `place-brb_top` | Synthesis, floorplan and placement of one level |
| `make timing-LEVEL` | Timing report of the placed level |
| `make function` | Sign-off function checks of every level |
| `make early` | Early sign-off of the partitions |
| `make signoff` | Every level to GDS, the partitions' views, the whole sign-off of every level, the project's own checks, the spare-cell report and the hand-off; `RECORD=--record` renews `runs/signoff.csv` |
| `make gds-LEVEL`, `make views-LEVEL` | One level to GDS; a partition's LEF and its Liberty view at each corner |
| `make top-sources` | The top's patched copy of the register file and the design description with its bench |
| `make flat-timing` | Flat timing of the whole unit at SS and FF, with the partition port budgets |
| `make metrics`, `make pin-map` | Utilization, clock arrival and SLVT share of each level; the lane pin map |
| `make spare-report` | The spare-cell clusters in each level's final DEF, their area share and the farthest standard cell from each spare function (`make spare-report-selftest` on damaged copies of the lane's DEF) |
| `make scan-shift` | Shift simulation through every scan chain of the final netlists |
| `make xcheck`, `make sram-model` | The project's own simulation checks |
| `make handoff` | The views, netlists, parasitics, constraints per mode as plain SDC, budgets, pin tables and flat timing summary for chip integration, with a manifest |
| `make view-check`, `make sdc-export` | The top's Liberty views timed in a chip wrapper against the routed top; each level's written constraints read alone against the committed ones (each with a `-selftest` target that shows it failing on a damaged input) |
| `make handoff-record` | Names in the hand-off manifest the commit that holds the record renewed by `RECORD=--record` |
| `make images` | The layout pictures in `doc/images` |

`make signoff` runs every step even when one fails, and exits with status 0
only when every level's sign-off ends in SIGNOFF PASS or SIGNOFF OPEN and
every project check passes. When a level's sign-off fails or a project check
fails, make reports `Error 1` for the target and exits with status 2. A
project check's miss that stands in `signoff/pending` still fails it, since
only the sign-off command reads that list. The output names each failed step
(`signoff: NAME failed`).

Python's `model/gen_cases.py` writes the bench's vectors into `tests/cases`
from the reference model, `model/brb_model.py`.

The project needs the installed sign-off command `signoff`, which judges every
level against the limits in `signoff/` (`signoff help` describes it), and the
tools named in `tools/README.rst`, which also says which tool runs each step.
The flow is OpenROAD-flow-scripts with the project's own hooks.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, architecture, sizes, clocks, memories |
| `doc/interface.rst` | Ports, registers, resets and ordering rules |
| `doc/budgets.rst` | Credit loops, repeaters, port budgets and outline |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/integration.rst` | Notes for chip integration and the hand-off views |
| `doc/pins/` | Pin tables of the lane and the front end, generated from the layout |
| `runs/README.rst` | Table of runs and their records |
