# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 for 1.0 GHz as a top level, one front-end partition and
four copies of a lane partition, with 48 SRAM macros. Release 1.5, built
from commit 1010077 by one `make signoff` from a clean checkout, is a respin
of every level from synthesis that cuts the unit's power from 260.8 to
142.0 mW on the sustained workload. Each macro's clock now runs only in
cycles that access the macro, and the framing error counts and `ERROR_MASK`
of releases 1.2 and 1.4 are in the RTL. The outlines, the lane pin map, the
partitions' pins and the top's floorplan, pins and outline are kept. The
front end is signed off (SIGNOFF PASS). The lane is open on its mutant check
alone (25 of 30 caught against 26), and the top on its levels check alone,
which takes the lane's verdict. That item stands in `signoff/pending`.
`make signoff` exited with status 0, every project check passing.

The checkout now carries the constraints of the 1.1 GHz speed grade, `clk`
at 909 ps at every level, for release 1.6, which is not yet built. Its
first measurement (run G1 in `runs/speed_grade.rst`, release 1.5's RTL at
909 ps) met setup and hold in the lane, and missed on the read stream alone:
hold at FF in the front end by 9.9 ps and setup at SS at the top by
45.7 ps. A `make signoff` of this checkout therefore does not close the top.
The 1.0 GHz grade is release 1.5, rebuilt from its own commit.

<img src="doc/images/brb_top.png" width="600" alt="Top level of release 1.5">

The picture shows release 1.5's top level from its final GDS: the front end
and the four lanes (blue) with their macros (grey), the top's cells in the
channels (orange), its M6 and M7 routes, the spare-cell clusters (green) and
the pins. `make images` redraws it with the lane and the front end.

The RTL was frozen at release 1.0, and the outline was set from its
synthesis: a 2:1 die of 613.44 x 306.72 um, with partitions of 285.12 um
height that start at 52% utilization.

## Targets and Results

The targets of the specification are listed below against what the release
build measured (commit 1010077; runs R13, F12, T23, L16 and M13 of `runs/`).
Slack is the worst over the `func`, `shift` and `capture` modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0 ps or better | lane +28.1 ps, front end +28.9 ps, top +13.1 ps | R13, F12, T23 |
| Hold at FF | 0 ps or better | lane +13.7 ps, front end +13.3 ps, top +14.8 ps | R13, F12, T23 |
| Flat timing, every netlist and joined SPEF | setup at SS and hold at FF met | setup +21.6 ps at SS, hold +13.5 ps at FF | L16 |
| Partition port paths, flat | within the partitions' budgets | every path met at both corners, no port miss | L16 |
| Power at TT, sustained workload | unit 234.7 mW, lane 49.8 mW, front end 30.0 mW, top-level logic 5.5 mW | unit 142.0 mW, lane 29.2 mW, front end 20.4 mW, top-level logic 5.1 mW | T23, R13, F12 |
| Outline | 2:1, 52% starting utilization, channels at most 12 um | 613.44 x 306.72 um, unchanged since the RTL freeze; channels 6.0 to 10.8 um | S3, T23 |
| Static IR drop | top 1.5%, each partition 1.0% | top 0.71%, lane 0.66%, front end 0.25% | T23, R13, F12 |
| SLVT share | at most 35% of cells | unit 7.1% of 212,832 cells (lane 6.8%, front end 9.9%, top 6.6%) | M13 |
| Lane pin map | one map for four placements, no feedthrough | 548 pins traced, 0 faults, 0 feedthroughs | M13 |
| Lane 0's clock | within one buffer of the top's mean at SS and FF | +4.6 ps at SS, +6.9 ps at FF (one buffer 19.4 and 12.8 ps) | T23 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) at every level | R13, F12, T23 |
| Bench on RTL and netlists | every run passes | every bench item at every level; gate-level 24 of 24 at every level | R13, F12, T23 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.6%, lane 98.4% and 96.5%, front end 100% and 100% | T23, R13, F12 |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 27 and 17, front end 26 and 19, lane 25 and 15 | T23, F12, R13 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level | R13, F12, T23 |
| Scan shift through every chain | all 24 chains | 24 of 24 at the top, 4 of 4 in each partition; the mask flip-flops on the top's chains | M13 |
| Clock gates | every gate within its bound on the workload | 131 gates at the RTL, and in each partition's netlists | M13 |
| Spare cells | each function within 20 um of every cell; at most 3% of a partition's and 5% of the top's cell area | farthest 19.04, 19.04 and 19.63 um; lane 1.60%, front end 0.97%, top 4.71% | M13 |
| Cells, synthesized | planned from the frozen RTL | lane 35,868, front end 17,138, top 9,483 | R13, F12, T23 |

## Release 1.5

Release 1.5 is the build of commit 1010077, run by
`make signoff RECORD=--record THREADS=8` from a fresh clone with an empty
build folder (5,585 s, exit status 0; `runs/release.rst`, section 6). The
power record of release 1.4 (`runs/power.rst`) found 201.2 of its 260.8 mW
in the macros, whose Liberty views charge every clock edge, selected or
not, while the workload selects a lane's macro in 5 to 16% of cycles. A
clock gate on each macro's clock pin, opened by the macro's enable, keeps
every register and memory word as before and brings the levels to the
power below.

| Level | Release 1.4 (mW) | Release 1.5 (mW) | Budget (mW) | Macros | Clock | Flip-flops | Other logic |
|---|---|---|---|---|---|---|---|
| Lane, each | 56.32 | 29.15 | 49.8 | 17.26 | 3.55 | 6.19 | 2.15 |
| Front end | 30.94 | 20.36 | 30.0 | 13.56 | 2.28 | 2.87 | 1.65 |
| Top-level logic | 4.61 | 5.06 | 5.5 | 0.00 | 2.51 | 1.62 | 0.92 |
| Unit | 260.81 | 142.03 | 234.7 | 82.61 | 18.98 | 29.26 | 11.18 |

The four mask flip-flops of release 1.4 are on the top's scan chains, and
synthesis no longer offers SLVT cells, so the SLVT share fell from 13.3% to
7.1%. Against release 1.4 (R12, F11, X11, L15), setup at SS fell at the top
from +30.5 to +13.1 ps, on the read stream into the front end, and hold at
FF rose from +8.3 to +14.8 ps. Flat timing is +21.6 ps at SS (+24.7) and
+13.5 ps at FF (+10.0).

Open, with their figures and causes:

| Item | Figure | Cause |
|---|---|---|
| Lane mutants (and the top's levels check through it) | 25 of 30 caught, against 26 | Five survivors that change no output at three pyramid levels by the analysis of the mutants record, after three attempts (runs M2b, M3, M5); not proved; in `signoff/pending` |
| Front end mutants against release 1.4 | 26 of 30 (release 1.4: 27) | Two survivors hold a register file's read clock gate open, which changes no port; the gating check catches such a copy beside sign-off, not in its mutants |
| The plan's register-group gates and the gather's gates | left out | The lane's lowered its mutants to 22 of 30 and 13 of 20 in trial W5; the gather's, forced open in reset, change six registers after a core reset; every budget is met without them |
| Gating check inside sign-off | not possible | Sign-off's bench may not reach inside the design, so `make gating-check` runs beside it |

Chip integration takes every level's GDS, netlist, LEF abstract, Liberty
views and parasitics anew from release 1.5. The partitions' pins and
outlines and the top's pins and outline are unchanged (`doc/integration.rst`).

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
description, bench and coverage, with the mutants at the top), the clock
gating check with its self-test, the four-state reset check and the macro model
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
| `make gating-check` | The workload with a monitor on every clock gate, each gate's open share against its bound in the specification (section 10.2); `-netlists` on each partition's synthesized and final netlists, `-selftest` on a copy with the blend gate always open |
| `make activity`, `make register-compare` | The change share of every register and the open share of every gate on the workload; every register compared at every clock edge of the twelve bench runs against another tree (`COMPARE_BASE=COMMIT`) |
| `make power-units-LEVEL`, `make power-estimate-LEVEL` | Sign-off's instance power of a level by unit and group; a level's power from a stage's database (`STAGE=3_place` or `4_cts`) on the workload |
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
