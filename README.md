# Incarnadine-BRB

Incarnadine-BRB is the background fill-and-blur unit of a camera ISP. It takes
64 x 64 tiles of RGB and depth on a 192-bit AXI4-Stream, gives every pixel a
validity weight and a blur radius from its depth, fills the background behind
an in-focus subject with a pull-push pyramid, blurs it by blending two pyramid
levels and returns the 48 x 48 core of each tile on a 128-bit AXI4-Stream. It
is implemented on ASAP7 as a top level, one front-end partition and four
copies of a lane partition, with 48 SRAM macros.

Release 1.9 is the 1.0 GHz grade (`clk` at 1,000 ps) on release 1.8's RTL,
with the top laid out anew so that its clock reaches the block's registers
earlier. It is the build of commit e3314b7 by one `make signoff` from a
clean checkout, with its layouts made at 909 ps as a margin. The front end is
signed off (SIGNOFF PASS). The lane is open on its mutant check alone, 25 of
30 against 26, and the top on its levels check alone, which takes the lane's
verdict, so neither is signed off. Flat timing of the whole unit meets setup
at SS and hold at FF at 1,000 ps on sign-off's parasitics and on the
router's, with every partition budget met, and every partition lies within
one buffer of the top's mean. Flat timing at 909 ps, the 1.1 GHz grade's
record, misses on the read stream alone and is open, and `make signoff`
exits with status 0. The 1.1 GHz grade is not achieved (see below).

<img src="doc/images/brb_top.png" width="600" alt="Top level of release 1.9">

The picture shows release 1.9's top level from its final GDS: the front end
and the four lanes (blue) with their macros (grey), the top's cells in the
channels (orange), its M6 and M7 routes, the spare-cell clusters (green) and
the pins. `make images` redraws it with the lane and the front end.

The RTL was frozen at release 1.0, and the outline was set from its
synthesis: a 2:1 die of 613.44 x 306.72 um, with partitions of 285.12 um
height that start at 52% utilization. Releases 1.5 and 1.8 changed the RTL
for the reasons that the specification gives in its section 1.

## Targets and Results

The targets of the specification at 1,000 ps are listed below against what
the release build measured (commit e3314b7; runs R19, F18, T30, L32 to L34
and M20 of `runs/`). Slack is the worst over the `func`, `shift` and
`capture` modes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at 1,000 ps, setup at SS | 0 ps or better | lane +48.3 ps, front end +36.4 ps, top +67.5 ps | R19, F18, T30 |
| Hold at FF | 0 ps or better | lane +7.8 ps, front end +5.2 ps, top +5.6 ps | R19, F18, T30 |
| Flat timing, sign-off's parasitics | setup at SS and hold at FF met | setup +76.7 ps, hold +5.6 ps | L32 |
| Flat timing, the router's parasitics | setup at SS and hold at FF met | setup +84.5 ps, hold +2.2 ps | L34 |
| Partition port paths, flat | within the budgets the partitions are signed off to | every group met at SS and FF; the read stream with 12.8 ps to spare at SS | L32 |
| Partitions against the top's mean | within one buffer (19.2 ps at SS, 12.6 ps at FF) | flat timing: -12.8 to +2.1 ps at SS, -8.5 to +8.4 ps at FF | L32, T30 |
| Reference of the port budgets | at most 400 ps after the `clk` pin at SS | 413.9 ps at SS, 286.0 ps at FF (open; release 1.7 422.8 and 294.2 ps) | T30 |
| Power at TT, sustained workload at 1.0 GHz | unit 234.7 mW, lane 49.8 mW, front end 30.0 mW | unit 145.25 mW, lane 29.71 mW, front end 21.18 mW, top-level logic 5.24 mW | T30, R19, F18 |
| Outline | 2:1, release 1.6's outlines and pins | 613.44 x 306.72 um, unchanged | T30 |
| Static IR drop | top 1.5%, each partition 1.0% | top 0.86%, lane 0.57%, front end 0.28% | T30, R19, F18 |
| SLVT share | at most 35% | lane 21.8%, front end 13.7%, top 8.8% of cells | M20 |
| Port registers against the reference | within 30 ps | 25.6 ps | T30 |
| Output rate, sustained workload | at least 1.15 pixels a clock | 1.189 (7,751 cycles a tile) at every level | R19, F18, T30 |
| Bench on RTL and netlists | every run passes | every bench item at every level; gate-level 24 of 24 at every level; the two framing runs behind a stalled lane on the RTL | R19, F18, T30, M20 |
| Coverage of the RTL | 90% of lines and branches | top 99.0% and 97.7%, lane 98.4% and 96.5%, front end 100% and 100% | T30, R19, F18 |
| Mutants, all and control | release 1.7's: top 27 and 18, front end 26 and 20, lane 25 and 15 | top 27 and 18, front end 26 and 19 (as in release 1.8), lane 25 and 15 | T30, F18, R19 |
| Router violations, DRC, LVS | none | 0, 0 and pass at every level | R19, F18, T30 |

## Release 1.9

Release 1.9 is the build of commit e3314b7, run by
`make signoff RECORD=--record THREADS=8` from a fresh clone with an empty
build folder in 109 minutes (`runs/release.rst`, section 10). Its RTL
is release 1.8's, with both repairs at the ports. The lane's and the front
end's layouts equal release 1.8's byte for byte, and the top is laid out
anew.

- The branches of lanes 0 and 2, whose crossings sign-off reads at the least
  width, start on the `clk` port's net ahead of the root buffer, and the
  tree stage adds no buffer ahead of the top's own tree, so the reference
  arrives 413.9 ps after the pin at SS and 286.0 ps at FF.
- The balance after routing places the front end for the read stream: of
  every Vt assignment of its branch's cells, the one latest at SS that stays
  at least 6 ps before the top's mean at FF.
- The hold stage after routing mends the top's own endpoints to 5 ps at FF,
  and makes SLVT every port buffer whose paths keep 2 ps over their hold
  margin (138 of 244).

No ECO was used, no ECO script or patch of an earlier release is needed by
this layout, and none of the flow's scripts went out of use. Release 1.8's
versions of the three stages that changed (`flow/brb_top/clock_tree.tcl`,
`route_balance.tcl` and `route_hold.tcl`) stay in its commit, f6be87c.

The flow's reports after routing read parasitics extracted as sign-off
extracts them, and flat timing reads sign-off's own. Sign-off's extraction
reads two things differently from the layout, which stand in
`signoff/pending` as `tool:` rows and came out the same on this build. It
reads every wire at the least width, so the two wide M7 lane crossings read
at four times their drawn resistance and lanes 0 and 2 about 35 ps later,
and it puts a segment's coupling on its far node, which puts the top's clock
about 20 ps later than the router's reading. The design is balanced on
sign-off's reading and timed under both: flat timing meets setup and hold on
sign-off's parasitics and on the router's alike (runs L32 and L34).

The power by level is listed below in mW, at TT on the sustained workload.

| Level | Release 1.7 (1.0 GHz) | Release 1.8 (1.0 GHz) | Release 1.9 (1.0 GHz) | Goal | Macros | Clock | Flip-flops | Other logic |
|---|---|---|---|---|---|---|---|---|
| Lane, each | 29.71 | 29.71 | 29.71 | 49.8 | 17.27 | 3.59 | 6.42 | 2.43 |
| Front end | 20.87 | 21.18 | 21.18 | 30.0 | 13.56 | 2.41 | 3.19 | 2.01 |
| Top-level logic | 5.34 | 5.38 | 5.24 | | | 2.68 | 1.62 | 0.94 |
| Unit | 145.05 | 145.39 | 145.25 | 234.7 | | | | |

Open, with their figures and causes:

| Item | Figure | Cause |
|---|---|---|
| Lane mutants (and the top's levels check through it) | 25 of 30 caught, against 26 | Five survivors that change no output (`runs/mutants.rst`), as in releases 1.5 to 1.8 |
| Reference of the port budgets | 413.9 ps at SS against 400 ps | The top's own tree, whose latest hub sets the mean, and lane 0, which reaches the mean at FF; three attempts in release 1.6 (runs K3, K4, I1) |
| Flat timing at 909 ps, the 1.1 GHz record | read stream -14.3 ps at SS on 58 endpoints (open) | The read stream's window (see below) |
| Sign-off's extraction of wide wires | lane crossings at 3,935 ohm against 963 ohm drawn | `tool:` row; timing checked under both readings |
| Sign-off's placing of coupling | top's clock 20.4 ps later at SS than the router's reading | `tool:` row; timing checked under both readings |

## The 1.1 GHz Grade

The 1.1 GHz grade (909 ps), which release 1.6 sought, is not achieved.
Release 1.9's layouts, timed flat at 909 ps in every `make signoff`, miss by
14.3 ps on 58 read-stream endpoints (run L33), against 16.8 ps for
release 1.7's and 25.5 ps for release 1.8's. Release 1.6's best figures were
-38.5 ps of setup at SS in the top's sign-off and -16.2 ps in flat timing
(runs T25 and L19). The read agent takes 650 ps of the cycle outside the
block with a 0 ps minimum. With 5% derates on about 400 ps of clock path that
the two ends do not share, the window between setup at SS and hold at FF of
the worst receive inputs is below zero (-10.2 ps for `s_axis_tdata[56]`), so
no placement of the hold delay meets both. The grade needs a change outside
the block: a shorter read-stream delay at the chip's pins, or a minimum delay
on the stream that chip integration guarantees.

Chip integration takes the top's GDS, netlist, LEF abstract, Liberty views and
parasitics anew from release 1.9, and the reference arrivals at both corners,
which lie earlier than release 1.8's and release 1.7's. The partitions' files,
the constraints at 1,000 ps, the pins, outlines and port delays are those of
release 1.8 (`doc/integration.rst`).

## Earlier Releases

Each release is rebuilt from its own commit, in a fresh clone with an empty
build folder, by `git checkout COMMIT` and `make signoff`, and its views by
`make handoff`. The flows of the earlier releases stay in their commits. In
every release from 1.0 to 1.9 the front end alone was signed off (SIGNOFF
PASS). The lane was open on its mutant check in each, and the top on its
levels check, which takes the lane's verdict; release 1.6's top was also
open on the read stream's setup. Release 1.5 was the 1.0 GHz grade in that
sense, with its lane and top OPEN.

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | a23d1c7 | First release of the frozen RTL | `runs/release.rst`, section 1 |
| 1.1 | bb28074 | Read stream's margin recovered, top's own views, per-mode SDC | `runs/release.rst`, section 2 |
| 1.2 | ea2c507 | `FRAME_ERRORS` as a functional ECO of release 1.1's routed top, handed off in `build/handoff/eco` | `runs/release.rst`, section 3, and `runs/eco.rst` |
| 1.3 | a9bd198 | Release 1.2's function from synthesis, spare cells at every level | `runs/release.rst`, section 4 |
| 1.4 | 1cf6041 | `ERROR_MASK` as a metal-only change on release 1.3's spare cells | `runs/release.rst`, section 5, and `runs/error_mask_eco.rst` |
| 1.5 | 1010077 | The 1.0 GHz grade: macro clock gates, the framing error counts and `ERROR_MASK` in the RTL | `runs/release.rst`, section 6 |
| 1.6 | 38e6949 | The 1.1 GHz attempt: receive entries on the ungated clock, the top's trunk of hubs, faster partition trees; open on the read stream's setup at 909 ps | `runs/release.rst`, section 7 |
| 1.7 | 3b0b90a | The 1.0 GHz grade on release 1.6's layouts built at 909 ps, the flow's reports and the top's balance on sign-off's extraction | `runs/release.rst`, section 8 |
| 1.8 | f6be87c | The framing count at the port and the bridge's reset synchronizer; its top's reference 26.0 ps later than release 1.7's, and `make flat-timing-909` failing on one scan input of lane 3 | `runs/release.rst`, section 9 |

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
gating check with its self-test, the four-state reset check, the macro model
check, the framing runs behind a stalled lane with their self-test, the
self-test of flat timing's verdict, the lane's flow through placement with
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
| `make flat-timing` | Flat timing of the whole unit at SS and FF at 1,000 ps, on sign-off's netlists and parasitics, with the partition port budgets; any miss fails it. `flat-timing-router` the same on the router's extraction; `flat-timing-909` the 1.1 GHz grade's record, open on misses that `signoff/pending` lists as `flat:NAME`; `flat-verdict-selftest` the verdict on nine filled-in cases |
| `make route-timing-LEVEL` | Setup and hold of a routed level at SS and FF on parasitics extracted as sign-off extracts them |
| `make correlation` | Each level timed on the flow's and on sign-off's parasitics, with sign-off's report beside and differences over 5 ps marked |
| `make metrics`, `make pin-map` | Utilization, clock arrival and SLVT share of each level; the lane pin map |
| `make spare-report` | The spare-cell clusters in each level's final DEF, their area share and the farthest standard cell from each spare function (`make spare-report-selftest` on damaged copies of the lane's DEF, `make spare-report-eco-selftest` on the report of a metal-only change, with spare inputs moved in a copy of the top) |
| `make gating-check` | The workload with a monitor on every clock gate, each gate's open share against its bound in the specification (section 10.2); `-netlists` on each partition's synthesized and final netlists, `-selftest` on a copy with the blend gate always open |
| `make activity`, `make register-compare` | The change share of every register and the open share of every gate on the workload; every register compared at every clock edge of the twelve bench runs against another tree (`COMPARE_BASE=COMMIT`) |
| `make power-units-LEVEL`, `make power-estimate-LEVEL` | Sign-off's instance power of a level by unit and group; a level's power from a stage's database (`STAGE=3_place` or `4_cts`) on the workload |
| `make scan-shift` | Shift simulation through every scan chain of the final netlists |
| `make xcheck`, `make sram-model` | The project's own simulation checks |
| `make frame-behind` | The bench's two runs of a framing error accepted behind a lane that cannot take its beat, which sign-off also runs as its extra bench for coverage and the mutants (`-selftest` on a copy that counts at the receive slice's head, as release 1.7 did) |
| `make handoff` | The views, netlists, parasitics, constraints per mode as plain SDC, budgets, pin tables and flat timing summary for chip integration, with a manifest |
| `make view-check`, `make sdc-export` | The top's Liberty views timed in a chip wrapper against the routed top; each level's written constraints read alone against the committed ones (each with a `-selftest` target that shows it failing on a damaged input) |
| `make handoff-record` | Names in the hand-off manifest the commit that holds the record renewed by `RECORD=--record` |
| `make images` | The layout pictures in `doc/images` |

`make signoff` runs every step even when one fails, and exits with status 0
only when every level's sign-off ends in SIGNOFF PASS or SIGNOFF OPEN and
every project check passes. When a level's sign-off fails or a project check
fails, make reports `Error 1` for the target and exits with status 2. Flat
timing at 909 ps alone reads `signoff/pending`: its verdict is open, and it
passes, when every miss lies in an item that a `flat:NAME` row lists (the
read stream, `flat:read_stream`), and any other miss fails it
(`make flat-verdict-selftest` shows both). Every other project check, flat
timing at 1,000 ps included, fails on any miss. The output names each failed step
(`signoff: NAME failed`).

Python's `model/gen_cases.py` writes the bench's vectors into `tests/cases`
from the reference model, `model/brb_model.py`.

The project needs the installed sign-off command `signoff`, which judges every
level against the limits in `signoff/` (`signoff help` describes it), and the
tools named in `tools/README.rst`, which also says which tool runs each step.
The flow is OpenROAD-flow-scripts with the project's own hooks. The
extraction of routed levels runs in the OpenROAD that sign-off itself uses
(`openroad` on the path).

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
