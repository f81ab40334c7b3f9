..
   ----------------------------------------------------------------------------
   speed_grade.rst  The 1.1 GHz speed grade, first measurement
   ----------------------------------------------------------------------------

==============================
Speed Grade at 909 ps (Run G1)
==============================

1 Run
=====

Run G1 built release 1.5's RTL unchanged with ``clk`` at 909 ps at every
level, on release 1.5's floorplans, from synthesis to GDS (``make -j2
signoff-layouts THREADS=7``), then timed each level by sign-off (``--only
corners,parasitics,slack,clocks,electrical,power``) and the top flat
(``make flat-timing``). The constraints were those of commit 2c97016: the
core period as one setting per level, the read stream with 700 ps outside
the front end in ps, the hops with the period less 180 ps and the crossings
bounded to one core period. The flow's stage retry of commit a78ab99 was in
the build.

The plan's estimate for 909 ps with nothing else changed was a miss of about
63, 62 and 78 ps in the lane, the front end and the top. Synthesis and the
repairs at the shorter period closed the lane and most of the front end on
their own, so the miss is confined to the read stream.

2 Results
=========

The figures of each level are listed below, with release 1.5 at 1.0 GHz
(runs R13, F12, T23 and L16) beside them.

================  ==============  ==============  ====================================
Level             Setup SS (ps)   Hold FF (ps)    Failing
================  ==============  ==============  ====================================
Lane              +39.2 (+28.1)   +9.4 (+13.7)    none, clocks check passes
Front end         +18.0 (+28.9)   -9.9 (+13.3)    151 read-stream inputs, hold at FF
Top               -45.7 (+13.1)   +1.7 (+14.8)    192 read-stream inputs, setup at SS
Flat              -33.2 (+21.6)   +25.2 (+13.5)   233 read-stream endpoints at SS
================  ==============  ==============  ====================================

Flat timing at SS by class, from the same build, is listed below.

=======  ==========  =======  ======================================================
Class    Worst (ps)  Failing  Worst path
=======  ==========  =======  ======================================================
Inside   +28.2       0        front end, tile radius gain to radius product
Hop      +97.6       0        front end dispatch to lane 3 input
Port     -33.2       233      ``s_axis_tdata[110]`` to the front end's receive entry
Top      +16.4       0        gather read pointer to assembly data
=======  ==========  =======  ======================================================

The partition port budgets in flat timing miss on two groups: the front
end's read stream by 28.3 ps at SS (108 pins) and lane 3's ``scan_in[3]`` in
``func`` by 40.9 ps at SS (3 pins). ``s_axis_tready`` keeps 93.5 ps of the
front end's budget, and neither ``s_axis_tready`` nor ``m_axis_tready`` is
among the failing endpoints of the top's sign-off, against the plan's
estimate of about -42 and -36 ps. Their own slacks were not listed in this
run.

The partitions' mean clock arrivals at SS in flat timing were 440.6 ps
(lane 0), 476.9, 469.3 and 486.8 ps (lanes 1 to 3) and 473.9 ps (front end),
a spread of 46.2 ps, against one buffer of 19.4 ps. The top's clocks check
at 909 ps still passed.

3 Read Stream
=============

The worst flat path at SS is split below. The reference of the port delay
is a lane 2 flip-flop at 502.8 ps, and the capturing receive flip-flop in
the front end sits behind its entry clock gate at 437.4 ps.

====================================================  =========
Part                                                  Delay (ps)
====================================================  =========
Capture clock before the reference                    65.4
Top's input buffer (``BUFx2`` LVT)                    22.9
Top's two port hold buffers (``BUFx2`` RVT)           56.3
Front end's three hold buffers (SLVT, RVT, RVT)       85.6
Front end's input buffer and wire                     19.7
Uncertainty and setup time                            42.5
====================================================  =========

Hold buffers take 141.9 ps of the path at SS. At the front end's own FF
corner the same inputs miss hold by 9.9 ps: the reference is 162.1 ps after
the clock pin and the receive flip-flop of entry 1 33.9 ps later, behind
its clock gate and four more levels of tree, so the three hold buffers
(36.7 ps at FF) fall short. The read stream is therefore limited by the
receive flip-flops' clock skew against the reference, which the hold
buffers at two levels pay for at their SS/FF delay ratio. The fix follows
from this split (plan section 12, step 6): the receive flip-flops' clock
at the reference at both corners and the least hold delay in one place.
It was not built in this run.

4 Bench at 909 ps
=================

The first sign-off runs of G1 failed the workload on every final netlist
and two bench runs on the RTL. The bench's 1 ps time step draws a 909 ps
period as two half periods of 455 ps, so the simulated clock ran at 910 ps
while the rate check divided by 909 ps. It read 3,840.2 cycles for beats 64
to 1,023 of a tile against 3,836 allowed, which is 3,836.0 cycles of the
simulated clock. The error-mask run also needs ``reg_clk`` at a whole
number of ``clk`` periods, which 5 ns is not at 909 ps. Commit c1da06f
simulates ``clk`` at 908 ps, the nearest period under 909 ps that the step
can draw, and runs the error-mask case with ``reg_clk`` at 4.54 ns (five
periods). The bench then passed on the RTL at the top (16 of 16 runs) and
through the lane (15 of 15), at 1.189 pixels a clock and 7,751 cycles a
tile. Power was not measured in G1, because its workload ran before the
fix.

5 Constraints
=============

Sign-off's SDC check of the partitions failed at 909 ps on the default
port entry, whose 5% minimum is 45.5 ps against the hops' 50 ps. Commit
963f2ba sets that entry to 5.5% and 3.3% (50 and 30 ps at 909 ps), after
which the lane's and the front end's ``sdc`` checks passed.

6 Not Done
==========

The following was not built or run: the clock tree changes of plan step 2
(the reference at SS was not read in G1), the read-stream fix, the test
ports' new split, the budgets document for 909 ps, power at 1.1 GHz, and
release 1.6's build. The partition flow's macro clock check now finds the
gated macro clock pins (11 in the lane at -15.7 to +10.4 ps from the
flip-flops' mean at CTS, 8 in the front end at -5.5 to +2.9 ps) and was seen
to stop the stage on a pin delayed by two buffers.

7 Clock Tree Readings (Run K3)
==============================

Run K3 walked the routed clock trees of release 1.3 (in release 1.4's
build), release 1.5 and a build of this checkout at 909 ps from the ``clk``
port, with the flow's extraction at SS and FF. No sign-off run was made on
it, so the reference itself was not read.

The top's tree of release 1.5 is 87 ps longer than release 1.3's because of
its first split. In release 1.3 the root buffer at the port drives two
branches, for 12 levels, 189 buffers and a flip-flop mean of 395.1 ps at SS.
In release 1.5 it drives one net 179 um east to a split at x = 460.8 um, and
the west half returns through five single repeaters of 25 to 31 ps each,
for 15 levels, 245 buffers and a mean of 482.1 ps. Settings and gate count
(95 gates) were the same in both builds, so the tree builder chose the
split. Beneath both trees, each of the gather's four clock gates drives 500
to 560 flip-flops along about 300 um of the east channel, with 130 to 200
ps of tree below the gate, and every other branch is held back to that.

The partition trees take 249 to 254 ps (lane) and 254 to 285 ps (front end)
in 7 to 9 stages of 25 to 35 ps, each driving 100 to 200 um of minimum-width
wire. The ``clk`` pin lies 108 to 120 um from the middle of the flip-flops,
which costs about 40 to 45 ps, and 43% of the lane's and 95% of the front
end's flip-flops sit behind a clock gate, which adds 25 to 33 ps. Most of
the top's branches of 185 to 233 ps are balance buffers. Lane 0's branch
without them is 168 ps, and at 909 ps it arrived late, so the flow put
three buffers ahead of the top's tree (59.5 ps at SS).

A bound on the top's leaf clusters moved its flip-flop mean at CTS from
434.0 ps (no bound) to 478.7, 446.6 and 411.2 ps at 30, 45 and 60 um on the
same placed top, and a full-flow trial at 45 um built 18 levels at 501.6 to
524.6 ps. Neither that bound nor wide-wire partition branches (tried at the
tree stage only) are in the flow, since neither shortened the reference.
The structure that the readings point to, copies of the gather's clock
gates per cluster of their flip-flops or a wide trunk to regional roots,
was not built. The stage retry does not catch a database read while it is
still being written (ORD-0054), which happened once in K3.

8 Read Stream Fix (Runs Q1 to Q4)
=================================

Runs Q1 to Q4 rebuilt the lane and the front end at 909 ps with the fixes
below, one after another, and judged the front end by sign-off's slack and
electrical checks. The receive entries now load under an enable on the
ungated clock (commit 8aae5a8), so that their flip-flops lie with the rest
of the front end. At Q1 they were clocked 175.5 to 186.3 ps after the pin at
FF (mean 180.4 ps, the front end's 177.2 ps) and 255.1 to 266.2 ps at SS
(mean 260.5 ps, the front end's 263.7 ps), without derates.

The hold check at FF still counts from the reference with the early derate
and the receive flip-flop with the late one, and the setup check at SS the
other way round, which costs about 10% of the insertion delay at each
corner. Each receive input therefore has a window between setup at SS and
hold at FF. At Q2, counting a ps of hold at FF as 1.8 ps at SS (SLVT
buffers with the derates), the window was 13.1 to 45 ps over the 376 entry
inputs. The flow's repair after global routing keeps 15 ps of setup margin
there and took back every hold buffer it had placed on them.

=====  ===========================================  =========  =========  =======================================
Run    Change                                       Setup SS   Hold FF    Failing
=====  ===========================================  =========  =========  =======================================
Q1     Receive entries on the ungated clock         +15.3      -13.4      279 hold endpoints; 4 ports lost their
                                                                          input buffer to repair
Q2     Port nets kept after placement; the top      +21.9      -11.6      184 hold endpoints
       keeps 35 ps of the read stream, the front
       end 194 ps
Q3     Hold pass after global routing, SLVT         +3.9       -4.0       2 hold endpoints (``s_axis_tvalid`` to
       buffers, setup margin 0, hold margin 3 ps                          ``entry_valid``)
Q4     The same pass with a hold margin of 6 ps     +2.7       +0.06      none
=====  ===========================================  =========  =========  =======================================

The flow's estimate after global routing read the same inputs within about
5 ps of sign-off, in both directions, so the pass's margin of 6 ps leaves
the front end's read stream at a few ps in either check. The kit's SLVT
buffers take 1.6 to 1.7 times their FF delay at SS in its tables (10 ps
input slew, 0.7 to 5.8 fF), against 1.8 to 1.9 for RVT, so the pass uses
SLVT alone. The top's share of the read stream, its port buffer and the west
channel, took 22.9 ps at SS in G1's flat timing, and the top now keeps
35 ps of it (Budgets and Outline, section 4.3).

Against release 1.5 (1010077), ``make register-compare`` found 25
registers that differ from the second clock edge on: the receive entries,
which now hold unknown values until the first reset where the base's clock
gate model loaded zeros, and the beat buffer, sequence and framing
registers of the lane streams behind them. From edge 50, after the bench's
first core reset, all 1,189 registers were equal at every edge of the 12
runs (``COMPARE_START_EDGE=50``). Only the receive slice changed among the
units compared.

9 Integration Builds (Runs I1 and I2)
=====================================

Run I1 built every level with the receive fix, the top's trunk of hubs of
run K4 (``runs/clock_trunk.rst``) and the partitions' BUFx12f trees with SLVT
clock gates (``make signoff-layouts THREADS=8``), and timed them by sign-off
(``--only corners,parasitics,slack,clocks,electrical``) and the project's
flat timing. Run I2 changed only the front end: its read-stream cone went to
SLVT before the hold pass, and its hold margin after the tree fell from 15
to 5 ps. Run I3 rebuilt I2's top with a hold margin of 25 ps in place of 15.
The results are listed below.

===============================  ===============  =================  ==================
Figure (ps)                      I1               I2                 I3
===============================  ===============  =================  ==================
Lane setup SS, hold FF           +28.6, +7.8      not timed          not timed
Front end setup SS, hold FF      +1.7, +3.8       +14.2, +8.3        as I2
Top setup SS                     -38.5 (188)      -40.7 (132)        -48.2 (152)
Top hold FF                      passes           -4.7 (11, gather)  -15.8 (102, gather)
Flat setup SS                    -16.2 (116)      -25.2 (29)         not run
Flat hold FF                     +3.0             +8.7               not run
Reference SS, FF                 422.8, 294.2     not read           not read
===============================  ===============  =================  ==================

Every setup miss at the top and in flat timing is on the read stream into
the receive entries. The split of I1's worst flat path (``s_axis_tdata[68]``)
is listed below. The reference is a gather flip-flop at 418.0 ps (late
derate), and the receive flip-flop's clock arrives at 350.2 ps (early
derate), 68 ps before it.

====================================================  =========
Part                                                  Delay (ps)
====================================================  =========
Capture clock before the reference, derates included  67.8
Top's input buffer (``BUFx2`` LVT)                    24.1
Front end's input buffer (``BUFx3`` SLVT)             18.6
Entry mux (``AO32x1`` LVT)                            35.9
Hold buffers (two RVT, one SLVT)                      77.4
Uncertainty and setup time                            49.5
====================================================  =========

With the derates of 5% on each end's clock path of about 400 ps, the
window between setup at SS and hold at FF of an entry input is small, and
below zero for the worst of them. At the top in I1 the window was -10.2 ps
for ``s_axis_tdata[56]`` (setup -38.0 ps, hold +15.4 ps), counting a ps at
FF as 1.8 ps at SS, and 39.6 ps at best. Moving hold delay between the top
and the front end, or the front end's clock against the reference, cannot
meet both checks there. I2's SLVT cone and smaller margin gave the front end
12.5 ps more setup and 4.5 ps more hold, but the top's port hold step then
put a buffer of 31.8 ps on some of the inputs, and the worst flat path grew.
I2's top also missed hold at FF on paths from the gather's input registers
into its gated pixel buffer, whose clock arrives about 110 ps after theirs
at FF. The flow's report read them at +9.7 ps (I2) and +14.9 ps (I3, the
larger margin), sign-off at -4.7 and -15.8 ps, and the cause of that gap was
not found. The release build therefore takes I1's configuration, whose top
met hold.
The read stream's setup at the top and in flat timing is therefore open
(``signoff/pending``), after the three attempts of G1, Q1 to Q4 and I1.

10 Sign-off and View Check on the Read Stream
=============================================

Release 1.5 read the read stream 3.2 ps apart: sign-off's top run gave
+13.1 ps and the view check +16.3 ps on ``s_axis_tdata[28]``. The data
arrival was the same in both (input buffer 24.1 ps). Each session took the
register nearest the mean as its reference: sign-off's effective SDC named
``u_gather.g_lane[2].u_gather_lane.assembly_data[0][5]``, whose late
arrival at SS is 534.3 ps, and the view check's session
``u_reg_file.frame_count[20]``, at 531.1 ps. The 3.2 ps is the difference of
the two references. Both read the same parasitics, sign-off's extraction at
SS.

In release 1.6 the two read it 1.2 ps apart, for the same reason. Sign-off's
top run (T24) gave -38.5 ps on ``s_axis_tdata[68]``, and the view check of
the same top (run M15) -37.3 ps on the worst read-stream input, with the
wrapper through the views 0.15 ps from the top. Sign-off's effective SDC
named ``u_gather.g_lane[3].u_gather_lane.g_slot[0].queue_data[0][25]`` as
the reference and the view check's session
``u_gather.u_output_slice.spare_payload[31]``, whose arrival at SS was
393.3 ps early and 452.5 ps late. In the release build of 8ed77af (run M14)
the view check had instead failed by about 91 ps on every ``clk`` port,
because its chip wrapper still clocked ``clk`` at 1,000 ps; with the
wrapper at 909 ps the same views passed (run M15, ``runs/release.rst``,
section 7.6).
