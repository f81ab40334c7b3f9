# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 for 1.0 GHz as a top level, one front-end partition and
four copies of a lane partition, with 48 SRAM macros. Release 1.4, built
from commit 1cf6041 by one `make signoff` from a clean checkout, adds the
`ERROR_MASK` register, which keeps the framing errors of chosen lanes out of
`STATUS` and `FRAME_ERRORS`, to release 1.3 as a metal-only change on the
top level's spare cells. Only the top's layers M1 to M5 and vias V1 to V4
change. The partitions, the top's base layers, its layers from V5 up, its
pins and its outline are release 1.3's. The front end is signed off (SIGNOFF PASS). The lane is open on its mutant
check alone (25 of 30 caught against 26), and the ECO's top on its levels
check alone, which takes the lane's verdict. That item stands in
`signoff/pending`. `make signoff` exited with status 0, every project check
passing.

<img src="doc/images/brb_top_eco.png" width="600" alt="North channel of the top level with the spares that release 1.4 uses">

The picture shows the west half of the top level's north channel (x 0 to
260 um, y 284 to 307 um) from release 1.4's final GDS: the channel's cells
(orange), the spare-cell clusters (green) and the 45 spares that release 1.4
uses in 9 clusters (red), above the front end and lanes 0 and 1 (blue) and
their macros (grey). `make images` redraws it with the whole top
(`doc/images/brb_top.png`), the lane and the front end.

The RTL is frozen, and the outline was set from its synthesis: a 2:1 die of
613.44 x 306.72 um, with partitions of 285.12 um height that start at 52%
utilization.

## Targets and Results

The targets of the specification are listed below against what the release
build measured (commit 1cf6041; runs R12, F11, X11, L15 and M12 of `runs/`; the ECO's top is X11).
Slack is the worst over the `func`, `shift` and `capture` modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0 ps or better | lane +31.4 ps, front end +23.1 ps, top +30.5 ps | R12, F11, X11 |
| Hold at FF | 0 ps or better | lane +13.4 ps, front end +13.5 ps, top +8.3 ps | R12, F11, X11 |
| Flat timing, every netlist and joined SPEF | setup at SS and hold at FF met | setup +24.7 ps at SS, hold +10.0 ps at FF | L15 |
| Partition port paths, flat | within the partitions' budgets | every path met at both corners; worst port path +34.0 ps at SS, +10.0 ps at FF | L15 |
| Outline | 2:1, 52% starting utilization, channels at most 12 um | 613.44 x 306.72 um, unchanged since the RTL freeze; channels 6.0 to 10.8 um | S3, T21 |
| Static IR drop | top 1.5%, each partition 1.0% | top 1.29%, lane 0.69%, front end 0.44% | X11, R12, F11 |
| SLVT share | at most 35% of cells | unit 13.3% of 212,147 cells (lane 14.3%, front end 12.1%, top 5.5%) | M12 |
| Lane pin map | one map for four placements, no feedthrough | 548 pins traced, 0 faults, 0 feedthroughs | M11 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) | R11, T21 |
| Bench on RTL and netlists | every run passes | every bench item at every level; gate-level 24 of 24 at every level | R11, F10, T21 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.6%, lane 98.4% and 96.5%, front end 100% and 100% | T21, R11, F10 |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 27 and 17, front end 27 and 19, lane 25 and 15 | T21, F10, R11 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level | R11, F10, T21 |
| Scan shift through every chain | all 24 chains | 24 of 24 at the top, 4 of 4 in each partition; the framing error counts on the top's chains | M11 |
| Spare cells | each function within 20 um of every cell; at most 3% of a partition's and 5% of the top's cell area | farthest 18.90, 19.20 and 19.14 um on release 1.3's layouts; lane 1.61%, front end 0.97%, top 4.79%; 45 used by the ECO, every other one tied | M12 |
| Metal-only change | no cell added, removed, resized or moved; layers from V5 up unchanged | 0, 0, 0, 0; 81 nets rerouted (at most 128); changed masks M1 to M5 and V1 to V4 | X11, M12 |
| Cells, synthesized | planned from the frozen RTL | lane 34,509, front end 17,080, top 9,479 | R11, F10, T21 |

## Release 1.4

Release 1.4 is the build of commit 1cf6041, run by
`make signoff RECORD=--record THREADS=8` from a fresh clone with an empty
build folder (4,930 s, exit status 0; `runs/release.rst`, section 5). The
build rebuilds release 1.3's three levels, whose GDS equal release 1.3's
byte for byte (top efa7f1ed, lane efd93356, front end 93853829), and then
the ECO on release 1.3's routed top (`flow/brb_top_eco/`,
`runs/error_mask_eco.rst`).

The change uses 45 spare cells in 9 clusters of the top: four scan
flip-flops, two clock gates, eight buffers, ten inverters, nine NAND2,
seven NOR2, two AOI22 and three OAI22. It reroutes 81 nets and holds every
other. The mask comparison with release 1.3's top finds these layers
changed, and no other:

| Layer | M1 | V1 | M2 | V2 | M3 | V3 | M4 | V4 | M5 |
|---|---|---|---|---|---|---|---|---|---|
| Changed area (um2) | 0.03 | 0.10 | 15.19 | 0.15 | 5.05 | 0.08 | 25.23 | 0.03 | 0.99 |

Against release 1.3 (R11, F10, T21, L14), the partitions are unchanged, and
the ECO's top has setup +30.5 ps at SS (+28.7), hold +8.3 ps at FF (+8.3),
IR drop 1.29% (1.29%) and 260.8 mW (260.8 mW). Flat timing is +24.7 ps at SS
(+24.7) and +10.0 ps at FF (+10.5). The scan shift passes all 24 chains with
release 1.3's lengths, and the four mask flip-flops stay off them.

Open, with their figures and causes:

| Item | Figure | Cause |
|---|---|---|
| Lane mutants (and the top's levels check through it) | 25 of 30 caught, against 26 | Five survivors that change no output at three pyramid levels by the analysis of the mutants record, after three attempts (runs M2b, M3, M5); not proved; in `signoff/pending` |
| Lane 0's clock at FF | 16.5 ps after the top's mean, one buffer being 12.8 ps | Release 1.3's top, which a metal-only change keeps (`runs/release.rst`, section 4.6) |

Chip integration takes only the top's layers M1 to M5 and vias V1 to V4, its
netlist and parasitics and its renewed Liberty views and LEF from release 1.4
(`doc/integration.rst`).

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
| 1.4 | 1cf6041 | `ERROR_MASK` as a metal-only change on release 1.3's spare cells | `runs/release.rst`, section 5, and `runs/error_mask_eco.rst` |

Releases 1.2 and 1.4 were changes on routed databases. Their RTL and bench
changes were patches that make applied to a copy of the sources, and their
ECO flows and sign-off configurations were their own. The main line now holds
both changes in its RTL and bench, so those patches, flows and configurations
stay in the releases' own commits, from which releases 1.2 to 1.4 are rebuilt.

## Using the Repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on every level (limits, design
description, bench and coverage, with the mutants at the top), the four-state reset check and the macro model
check, the lane's flow through placement with
its flow and floorplan checks and the equivalence proof of its placed netlist
against the RTL, and the early sign-off of every level. Other targets:

| Target | What it does |
|---|---|
| `make place-brb_lane`, `place-brb_frontend`, `place-brb_top` | Synthesis, floorplan and placement of one level |
| `make timing-LEVEL` | Timing report of the placed level |
| `make function` | Sign-off function checks of every level |
| `make early` | Early sign-off of the partitions |
| `make signoff` | Every level to GDS, the partitions' views, the whole sign-off of every level, the project's own checks and the hand-off; `RECORD=--record` renews `runs/signoff.csv` |
| `make gds-LEVEL`, `make views-LEVEL` | One level to GDS; a partition's LEF and its Liberty view at each corner |
| `make flat-timing` | Flat timing of the whole unit at SS and FF, with the partition port budgets |
| `make metrics`, `make pin-map` | Utilization, clock arrival and SLVT share of each level; the lane pin map |
| `make spare-report` | The spare-cell clusters in each level's final DEF, their area share and the farthest standard cell from each spare function (`make spare-report-selftest` on damaged copies of the lane's DEF, `make spare-report-eco-selftest` on the report of a metal-only change, with spare inputs moved in a copy of the top) |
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
