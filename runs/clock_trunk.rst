..
   ----------------------------------------------------------------------------
   clock_trunk.rst  The top's clock trunk at 909 ps
   ----------------------------------------------------------------------------

=======================================
Run K4: The Top's Clock Trunk at 909 ps
=======================================

1 Run
=====

Run K4 built the partitions of this checkout at 909 ps (``make -j2`` of the
lane's and the front end's GDS and views, ``THREADS=4``) and then the top on
their views with ``THREADS=8``, several times from the tree stage on. Each
top was judged by the ``clock_balance`` lines of the tree stage and of
``route-timing-brb_top``. Three routed tops were timed by sign-off (``--only
corners,parasitics,slack,clocks``, folders ``build/so-top1`` to
``build/so-top3``), the last one also flat. The reference below is the pin that sign-off's effective
SDC names by ``-reference_pin`` for ``clk``, and its arrival is the midpoint
of its early and late arrival, read with sign-off's parasitics and effective
SDC. All figures are in ps.

2 Cause
=======

The gather's four clock gates each clocked the lane's pixel buffer, placed in
the south or north channel beside its lane, and the assembly register and the
beat queue, placed along the output pins in the east channel. Commit 18ae85e
gives the buffer and each of the four pixel slots a gate of its own on the
same enable. Synthesis keeps all 20 gates. Below a slot gate the tree then
took 112 ps including the gate, but the top's mean at the tree stage stayed
at 485.5 ps, because the builder's trunk reached the gates at 370 to 413 ps.
That trunk went 150 um west of the port to its first split at (167, 306),
returned east through fanout-1 buffers in the north channel and reached the
south channel through the west channel, at the least width, in up to 13
buffers.

Commit fe682d1 groups the top's sinks into 13 hubs, one for each stretch of
up to 120 um of a channel, and drives them from a root buffer beside the port
through a trunk of 120 um stages on M6 and M7 that the builder does not
touch. The builder builds the tree below each hub. After it, pads bring each
hub to the latest partition, and each partition branch starts at its own
buffer on the root.

3 Extraction of Wide Wires
==========================

Sign-off extracts a routed net of a non-default rule at the least width,
although the GDS holds the 0.16 um shapes (5 on M6 and 3 on M7 longer than
100 um in the first top). Lane 0's crossing is listed below.

=============================  ============  ============
Net ``clkbuf_u_lane0_0_net``   Flow's SPEF   Sign-off SS
=============================  ============  ============
Resistance (ohm)               960           3,934
Capacitance (fF)               60.6          33.1
=============================  ============  ============

Least-width nets agree within 1% in resistance and 20% in capacitance. The
first top had a wide trunk and wide branches, and sign-off put its reference
61 ps after the routed mean of the flow. The second had a least-width trunk
and the wide branches of commit 4403088, and sign-off put the front end's
``clk`` pin 40 ps later at FF than the flow did, so the port hold step added
no buffer to the read stream and sign-off found it 16.9 ps short of hold at
FF. The third keeps the 0.16 um rule on the two crossings alone, as release
1.5 did, and 120 um stages at the least width elsewhere.

4 Results
=========

The tops are compared below with the 909 ps build of run K3. The trunk is
the builder's, of 0.16 um (wide) or of the least width (least), and the
branches are wide throughout or at the crossings alone (crossing). Est. is
the tree stage, routed the report after routing.

==========================================  =========  =========  =========  =========
Top (ps)                                    K3         so-top1    so-top2    so-top3
==========================================  =========  =========  =========  =========
Trunk                                       builder    wide       least      least
Branches                                    crossing   wide       wide       crossing
Top's mean, SS, est.                        \-         384.5      385.1      408.6
Top's mean, SS, routed                      486.1      400.4      392.4      414.5
Top's mean, FF, routed                      326.4      269.4      270.6      284.6
Reference, SS, sign-off                     \-         461.5      404.0      429.7
Reference, FF, sign-off                     \-         334.0      282.5      299.3
Partitions from the mean, SS, routed        -18.8 to   -35.6 to   -29.5 to   -10.3 to
                                            -3.7       -13.4      -4.7       -3.4
Partitions from the mean, FF, routed        -8.7 to    -19.5 to   -22.4 to   -10.7 to
                                            +15.1      -8.1       -8.9       +1.1
Setup, SS, sign-off                         \-         -85.7      +31.8      -22.9
Hold, FF, sign-off                          \-         -11.8      -16.9      -1.8
==========================================  =========  =========  =========  =========

Release 1.5's reference was 500.1 at SS and 342.4 at FF. The sign-off
references of so-top3 are
``u_gather.g_lane[2].u_gather_lane.g_slot[1].queue_data[1][2]`` at SS
(early 398.6, late 460.8) and
``u_gather.g_lane[3].u_gather_lane.g_slot[0].queue_data[0][21]`` at FF
(early 278.6, late 320.0). The mean of the top's flip-flops with sign-off's
parasitics is 429.7 at SS, 15.2 after the flow's routed mean.

The misses of so-top3 are all on the read stream into the front end: setup
at SS by 22.9 on 8 endpoints (``s_axis_tdata[165]``) and hold at FF by 1.8 on
29 endpoints (``s_axis_tdata[168]``), against -45.7 and +1.7 in run G1. The
flow's own report after routing reads -41.4 for setup at SS. The parasitics,
corners and clocks checks passed in all three runs. The bench passed on the
RTL (``--only lock,design,bench``, folder ``so-fn``): 16 of 16 runs, 1.189
pixels a clock and 7,751 cycles a tile.

5 What Sets the Reference
=========================

Once the trunk reaches the hubs, the latest hub comes 28 ps before the
latest partition at the tree stage, and the pads hold the top back to the
partitions. The partitions' unpadded branches take 150 to 160 ps to their
pins at SS at the least width (lane 0: root, crossing, two 113 um stages),
and their trees take 249.1 ps (lane) and 254.2 ps (front end), so their
flip-flops come 400 to 410 ps after the port. The flow's mean lies 2 to 8 ps
after the latest partition, and sign-off reads the reference 15 ps after the
flow's mean. The 400 ps goal therefore needs shorter partition trees or a
faster way across the die that sign-off also reads as such.

6 Flat Timing and Port Registers
================================

Flat timing of so-top3's build (``make flat-timing``) read -20.6 ps of setup
at SS on 10 read-stream endpoints and -1.0 ps of hold at FF on 19, and the
front end's read-stream budget missed by 30.0 ps at SS (165 pins) and lane
3's ``scan_in[3]`` by 5.6 ps (2 pins), against 28.3 ps and 40.9 ps in run G1.
Every other class and budget was met. The partitions' means in flat timing
are listed below beside the top's routed mean of the flow.

==============  ==========  ==========
Mean (ps)       SS          FF
==============  ==========  ==========
Top, routed     414.5       284.6
``u_frontend``  414.3       282.6
``u_lane0``     418.9       291.5
``u_lane1``     408.9       275.4
``u_lane2``     406.9       277.9
``u_lane3``     408.2       278.3
==============  ==========  ==========

The port registers, the first register from each ``clk`` port at the top as
found by the timer's paths (at most 400 for a port), lie 18.4 ps before to
27.7 ps after the reference at SS and 15.5 ps before to 25.2 ps after it at
FF, with sign-off's parasitics, so none is more than 30 ps away. The earliest
is the output slice's ``out_payload[77]``, the latest the core reset's
synchronizer and ``u_reset.read_stream_enable``.

The top's clock network holds 25 clock gates, 169 buffers of the builder, 31
of the root, trunk and hubs, 75 pads (64 at the hubs and 11 at the
partitions) and 11 branch buffers, 239 ``BUFx12`` and 47 ``BUFx16f`` in all,
in up to 20 levels. The widest leaf cluster spans 33.1 um (half perimeter),
and the farthest flip-flop from its leaf buffer is 70.7 um away, below the
south hub that also takes ``u_reset.read_stream_enable`` at the west edge.

7 Not Done
==========

The following was not run or not met:

- The reference at SS is 429.7 ps against the goal of 400 ps.
- The partitions' trees and the read stream's hold split (plan step 6) were
  not changed.
- Sign-off was run with ``--only corners,parasitics,slack,clocks`` and the
  bench with ``--only lock,design,bench``. Coverage, mutants, gate
  simulation, the layout checks and power were not run, and the clock slew
  at TT was read only through the clocks check. ``make gating-check`` passed
  on the RTL (147 gates, each of the 20 gather gates at 28.77% against
  29.8%); the top's netlists are not in that check.
- In the second top lane 2 ended 21 ps early at SS at the tree stage, where
  the next pad would have put it after the mean. The trim pad of fe682d1 was
  in the third top but was not needed there, so it was not seen to work.
- Comments of fe682d1 were reworded after the third top was built. Its
  commands are those of that build.
