# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 for 1.0 GHz as a top level, one front-end partition and
four copies of a lane partition, with 48 SRAM macros. Release 1.2, built from
commit ea2c507 by one `make signoff` from a clean checkout, adds a per-lane
count of framing errors as a functional ECO of release 1.1's routed top, and
builds release 1.1's design unchanged beside it. The front end is signed off
(SIGNOFF PASS). The lane is not signed off on one item alone, its mutant
check (25 of 30 caught against 26), and the top and its ECO are not signed
off on that item alone, through their levels check, which takes the lane's
verdict.
That item stands in `signoff/pending` and in the release sections below. Flat
timing meets setup and hold at both corners, and every partition port path
meets the budget that its partition closed to.

<img src="doc/images/brb_top.png" width="600" alt="Top level, routed">

The picture shows the routed top level from the release's final GDS: the
front end at the west edge and the four lanes (outlined in blue) with their
macro columns (grey), the top-level cells in the channels (orange), the top's
own M6 and M7 signal routes and the pins (red). `make images` redraws it and
the pictures of the lane (`doc/images/brb_lane.png`) and the front end
(`doc/images/brb_frontend.png`).

The RTL is frozen, and the outline was set from its synthesis: a 2:1 die of
613.44 x 306.72 um, with partitions of 285.12 um height that start at 52%
utilization.

## Targets and Results

The targets of the specification are listed below against what the release
build measured (commit ea2c507; runs R10, F9, T16, L9 and M10 of `runs/` for
release 1.1's design, X3 and L10 for the ECO of release 1.2). Slack is the
worst over the `func`, `shift` and `capture` modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0 ps or better | lane +34.2 ps, front end +20.2 ps, top +23.0 ps, ECO +25.2 ps | R10, F9, T16, X3 |
| Hold at FF | 0 ps or better | lane +14.1 ps, front end +11.7 ps, top +9.4 ps, ECO +6.9 ps | R10, F9, T16, X3 |
| Flat timing, every netlist and joined SPEF | setup at SS and hold at FF met | setup +27.9 ps at SS, hold +12.1 ps at FF; with the ECO's top +27.9 ps and +11.3 ps | L9, L10 |
| Partition port paths, flat | within the partitions' budgets | every path met at both corners, with either top; the read stream 27.7 ps or more within the front end's 700 ps budget at SS | L9, L10 |
| Outline | 2:1, 52% starting utilization, channels at most 12 um | 613.44 x 306.72 um; lane 52.0%, front end 52.0%; channels 6.0 to 10.8 um; the ECO keeps it | S3, M10, X3 |
| Static IR drop | top 1.5%, each partition 1.0% | top 1.30%, ECO 1.30%, lane 0.69%, front end 0.44% | T16, X3, R10, F9 |
| SLVT share | at most 35% of cells | unit 15.1% of 206,652 cells (lane 16.3%, front end 12.2%, top 6.3%), release 1.1's design; not taken on the ECO | M10 |
| Lane pin map | one map for four placements, no feedthrough | 548 pins traced, 0 faults, 0 feedthroughs | M10 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) | R10, X3 |
| Bench on RTL and netlists | every run passes | every bench item at every level and of the ECO; gate-level 24 of 24 at every level and the ECO | R10, F9, T16, X3 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.6%, ECO 99.0% and 97.6%, lane 98.4% and 96.5%, front end 100% and 100% | T16, X3, R10, F9 |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 27 and 17, ECO 27 and 17, front end 27 and 19, lane 25 and 15 | T16, X3, F9, R10 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level and the ECO | R10, F9, T16, X3 |
| Scan shift through every chain | all 24 chains | 24 of 24 at the top and in the ECO's netlist, 4 of 4 in each partition | M10 |
| Cells, synthesized | planned from the frozen RTL | lane 34,509, front end 17,080, top 9,284, ECO's patched top 9,478 | R10, F9, T16, X3 |

## Release 1.2

Release 1.2 adds the register `FRAME_ERRORS` at 0x1C, a count of the framing
errors of each lane that stops at 255 and is cleared by a write of 1 to the
lane's bit (interface description, section 3.4). It is a functional ECO of
the top level alone, made on release 1.1's routed top: the partitions, their
views and their GDS are those of release 1.1, and the frozen RTL, bench and
flow stay as released. The RTL and bench patches in `eco/` are applied by
make to a copy in `build/brb_top_eco/src`, and `flow/brb_top_eco/` copies the
changed fan-in cones of the synthesized patched top into the released
database (specification, section 12). `signoff/brb_top_eco.toml` signs the
ECO off with the top's limits and a `[frozen]` table that keeps the ports,
pins, outline, placement and clock tree of release 1.1.

Release 1.2 is the build of commit ea2c507, run by `make signoff RECORD=--record`
from a fresh clone with an empty build folder (runs R10, F9, T16, X3, L9, L10
and M10; `runs/release.rst`, section 3, and `runs/eco.rst`). Its partitions
and its released top are byte-identical to release 1.1's (the same DEF hashes),
and the ECO ends SIGNOFF OPEN on the levels check alone, as the released top
does, through the lane's mutant check. The ECO added 401 cells, moved,
resized and removed none, and rerouted 852 nets, against its goals of 587, 0
and 1,078. Setup at SS is +25.2 ps (+23.0 in release 1.1) and hold at FF
+6.9 ps (+9.4), where the router's changes near the front end's clock branch
cost the read-stream inputs 2.5 ps. IR drop is 1.30% and power 262.0 mW, both
as before, with DRC and LVS clean. Flat timing with the ECO's top meets both
corners (setup +27.9 ps at SS, hold +11.3 ps at FF) and every partition port
path meets its budget, the scan shift passes through all 24 chains, and both
partitions in the ECO's assembly equal their released GDS cell for cell.

<img src="doc/images/brb_top_eco.png" width="700" alt="North channel of the ECO's top">

The picture shows the north channel of the ECO's top from its final GDS, with
the cells that the ECO added in green beside the released top's cells
(orange). The 32 count flip-flops are not on a scan chain.

Chip integration takes from release 1.2 the views in `build/handoff/eco`
(integration notes, section 11.8): the assembled GDS, the top's netlist,
SPEF, LEF and Liberty, and the constraints. The partitions' views and the
block's ports, pins and outline are those of release 1.1.

## Release 1.1

Release 1.1 is the build of commit bb28074, run by `make signoff RECORD=--record`
from a fresh clone with an empty build folder, which exited with status 0. Its
record is `runs/release.rst`, its sign-off figures are in `runs/signoff.csv`,
and `make handoff` collected the views that chip integration receives from it
(`doc/integration.rst`, section 11), with a manifest that names commit
bb28074.

Against release 1.0, the read stream's margin was recovered at its causes
(`runs/read_stream.rst`): the front end's setup went from +3.8 to +20.2 ps,
the top's from +0.6 to +23.0 ps and flat setup from +2.7 to +27.9 ps, and no
read-stream input of the front end misses its budget. The top's own Liberty
views carry the constraints' exceptions and are checked in a chip-level
wrapper, the constraints of every level and mode are handed over as plain SDC,
and an incremental build rebuilds the top on new partition views
(`runs/handoff.rst`).

Signed off: the front end (SIGNOFF PASS, 28 checks). The lane passes 27 of
its 28 checks and the top 28 of its checks. The project's own checks
passed: the scan shift through all 24 chains, the four-state check, the
macro model check, flat timing, the level metrics, the lane pin map, the
hand-off and the view check.

Open, in `signoff/pending` with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Lane mutants (and the top's levels check through it) | 25 of 30 caught, against 26 | Five survivors that change no output at three pyramid levels by the analysis of the mutants record, after three attempts (runs M2b, M3, M5); not proved |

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
