# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 as a top level, one front-end partition and four
copies of a lane partition, with 48 SRAM macros. Release 1.6 is the 1.1 GHz
speed grade (`clk` at 909 ps), a respin of every level from synthesis inside
release 1.5's outlines and pins, built from commit 38e6949 by one
`make signoff` from a clean checkout, which exits with status 0. The front
end is signed off (SIGNOFF PASS). The lane is open on its mutant check alone,
as in release 1.5. The top is open on the read stream's setup at SS
(-38.5 ps into the front end's receive entries) and on its levels check,
which takes the lane's verdict. Flat timing misses on the same read-stream
inputs by 16.2 ps at SS and is open on them. The reference of the port
budgets arrives 422.8 ps after the `clk` pin at SS, against 400 ps, and two
partitions lie up to 2.6 ps over one buffer from the top's mean. These items
stand in `signoff/pending`, each after three attempts. The 1.0 GHz grade is release
1.5 (commit 1010077), which is signed off at that clock and is rebuilt from its
own commit.

<img src="doc/images/brb_top.png" width="600" alt="Top level of release 1.6">

The picture shows release 1.6's top level from its final GDS: the front end
and the four lanes (blue) with their macros (grey), the top's cells in the
channels (orange), its M6 and M7 routes, the spare-cell clusters (green) and
the pins. `make images` redraws it with the lane and the front end.

The RTL was frozen at release 1.0, and the outline was set from its
synthesis: a 2:1 die of 613.44 x 306.72 um, with partitions of 285.12 um
height that start at 52% utilization.

## Targets and Results

The targets of the specification at 909 ps are listed below against what
the release build measured (commit 38e6949; runs R15, F14, T25, L19, L20 and
M16 of `runs/`). Its layouts equal those of the first build of commit
8ed77af (runs R14, F13, T24, L17, L18, M14) byte for byte. Slack is the worst over the `func`, `shift` and `capture`
modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at 909 ps, setup at SS | 0 ps or better | lane +28.6 ps, front end +1.7 ps, top -38.5 ps on the read stream (open) | R15, F14, T25 |
| Hold at FF | 0 ps or better | lane +7.8 ps, front end +3.8 ps, top +4.8 ps | R15, F14, T25 |
| Flat timing at 909 ps | setup at SS and hold at FF met | setup -16.2 ps at SS on 116 read-stream endpoints (open), hold +3.0 ps at FF | L19 |
| Flat timing at 1,000 ps, same build | setup at SS and hold at FF met | setup +74.8 ps at SS, hold +3.0 ps at FF; the read stream's 75 budget misses as at 909 ps (open) | L20 |
| Partition port paths, flat | within the partitions' budgets | every group but the read stream (-3.0 ps at SS against 685 ps, 75 pins) | L19 |
| Reference of the port budgets | at most 400 ps after the `clk` pin at SS | 422.8 ps at SS, 294.2 ps at FF (open) | T25 |
| Power at TT, sustained workload at 1.1 GHz | unit 234.7 mW, lane 49.4 mW, front end 30.0 mW, top-level logic 7.0 mW | unit 153.5 mW, lane 31.2 mW, front end 22.7 mW, top-level logic 5.9 mW | T25, R15, F14 |
| Outline | 2:1, release 1.5's outlines and pins | 613.44 x 306.72 um, unchanged | T25 |
| Static IR drop | top 1.5%, each partition 1.0% | top 1.08%, lane 0.62%, front end 0.27% | T25, R15, F14 |
| Port registers against the reference | within 30 ps | 28.7 ps | T25 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) at every level | R15, F14, T25 |
| Bench on RTL and netlists | every run passes | every bench item at every level; gate-level 24 of 24 at every level | R15, F14, T25 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.7%, lane 98.4% and 96.5%, front end 100% and 100% | T25, R15, F14 |
| Mutants, all and control | release 1.5's: top 27 and 17, front end 26 and 19, lane 25 and 15 of 30 and 20 | top 27 and 18, front end 26 and 20, lane 25 and 15 | T25, F14, R15 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level | R15, F14, T25 |
| Cells, synthesized | planned from the frozen RTL | lane 37,812, front end 18,645, top 9,453 | R15, F14, T25 |

## Release 1.6

Release 1.6 is the build of commit 38e6949, run by
`make signoff RECORD=--record THREADS=8` from a fresh clone with an empty
build folder in 96 minutes, which exited with status 0 (`runs/release.rst`,
sections 7 and 7.6). Its layouts equal byte for byte those of the first build
of commit 8ed77af, in which the view check's chip wrapper still ran at
1,000 ps and flat timing failed on the listed read stream; both checks were
mended without touching a layout. At 909 ps the read agent's
650 ps leave the block 229 ps of the cycle. The receive entries now load
under an enable on the ungated clock, the front end holds the read stream at
FF by itself with SLVT buffers, the top keeps 35 ps of it, the top's clock
runs on a trunk of hubs and the gather has a clock gate for each pixel slot,
and the partitions' trees are built of faster buffers and SLVT gates. The
reference fell from 500.1 to 422.8 ps at SS.

| Level | Release 1.5 (mW, 1.0 GHz) | Release 1.6 (mW, 1.1 GHz) | Goal (mW) | Macros | Clock | Flip-flops | Other logic |
|---|---|---|---|---|---|---|---|
| Lane, each | 29.15 | 31.23 | 49.4 | 17.54 | 3.96 | 7.07 | 2.66 |
| Front end | 20.36 | 22.70 | 30.0 | 14.67 | 2.39 | 3.50 | 2.14 |
| Top-level logic | 5.06 | 5.86 | 7.0 | 0.00 | 3.05 | 1.77 | 1.03 |
| Unit | 142.03 | 153.47 | 234.7 | | | | |

Open, with their figures and causes:

| Item | Figure | Cause |
|---|---|---|
| Read stream's setup at the top and in flat timing | -38.5 ps (top), -16.2 ps (flat) at SS | With 5% derates on about 400 ps of unshared clock path at each end, the window between setup at SS and hold at FF of the worst receive inputs is below zero; three attempts (runs G1, Q1 to Q4, I1), `runs/speed_grade.rst` |
| Reference of the port budgets | 422.8 ps at SS against 400 ps | The partitions' branches of 150 to 160 ps and their trees of 230 to 237 ps; three attempts (runs K3, K4, I1), `runs/clock_trunk.rst` |
| Lane mutants (and the top's levels check through it) | 25 of 30 caught, against 26 | As in release 1.5 (`runs/mutants.rst`) |
| Partitions against the top's mean | flow's report after routing: front end -22.0 ps, lanes 1 and 2 -20.8 and -21.3 ps at SS, against one buffer of 19.4 ps; flat timing: lane 1 -13.5 ps at FF against 12.8 ps | The top's balance holds each partition back in whole buffers placed on estimates from global routes; sign-off's clocks check passed; three attempts with the reference's |

Chip integration takes every level's GDS, netlist, LEF abstract, Liberty
views and parasitics anew from release 1.6, and clocks its facing registers
at the new reference arrivals (`doc/integration.rst`, section 3.2). The
partitions' pins and outlines and the top's pins, outline and port delays in
ps are those of release 1.5.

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
| 1.5 | 1010077 | The 1.0 GHz grade: macro clock gates, the framing error counts and `ERROR_MASK` in the RTL | `runs/release.rst`, section 6 |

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
check, the self-test of flat timing's verdict, the lane's flow through placement with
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
| `make flat-timing` | Flat timing of the whole unit at SS and FF, with the partition port budgets, open on misses that `signoff/pending` lists as `flat:NAME`; `flat-timing-1000` the same build at 1,000 ps, the 1.0 GHz grade; `flat-verdict-selftest` the verdict on nine filled-in cases |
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
fails, make reports `Error 1` for the target and exits with status 2. Flat
timing alone reads `signoff/pending`: its verdict is open, and it passes,
when every miss lies in an item that a `flat:NAME` row lists (the read
stream, `flat:read_stream`), and any other miss fails it
(`make flat-verdict-selftest` shows both). Every other project check fails on
any miss. The output names each failed step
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
