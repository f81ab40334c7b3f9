..
   ----------------------------------------------------------------------------
   clock_balance.rst  Lane 0's clock branch and the balance estimate
   ----------------------------------------------------------------------------

======================================================
Runs T17 to T20, K2, L11 to L13: Lane 0's Clock Branch
======================================================

In releases 1.1 and 1.2 lane 0's flip-flops were clocked 18.9 ps after the
top's mean at SS on the estimates of the tree, 15.1 ps after it routed, and
28.3 ps after it at FF, while every other partition ended early. T17 is the
top of release 1.2 rebuilt from a clean checkout on rebuilt partitions, which
gave the arrivals of T15 to the tenth of a picosecond. K2 is a reading of T17
stage by stage along every branch, with the estimate of the tree's database
against the routed layout and its extraction. T18 to T20 are trial tops on
the same partitions, and L11 to L13 flat timing of T17, T19 and T20. The tops
were judged by the ``clock_balance`` lines of ``make route-timing-brb_top``
and by flat timing. All figures are in ps.

1 Cause
=======

The estimate was not in error on lane 0's branch. The segments of its branch
are listed below, estimated on T17's tree database from the extraction rules
and routed with the flow's extraction (K2). Each segment agreed within 2.1 ps,
and the pin arrival within 0.9 ps at both corners.

=================================  ========  ========  ========  ========
Segment of lane 0's branch         SS est.   SS rout.  FF est.   FF rout.
=================================  ========  ========  ========  ========
Port to the root buffer            9.4       9.7       5.0       5.1
Root buffer and 108 um to stage 0  40.5      41.8      30.1      31.0
Stage 0 and 110 um to stage 1      35.0      36.9      25.6      27.2
Stage 1, driving the crossing      25.8      23.8      16.3      15.1
Crossing, 297 um of M7             53.6      52.0      53.7      51.6
South buffer and wire to the pin   31.7      31.4      20.1      19.8
Pin arrival                        196.2     195.7     150.9     150.0
=================================  ========  ========  ========  ========

The move from +18.9 to +15.1 ps came from the top's mean, which the tree's
estimate put at 425.4 ps and extraction at 429.8 ps. Lane 0 was late by
construction. Its branch alone, with no pad, reached its flip-flops at
444.9 ps at SS, and the crossing at the least M7 width (3,882 ohm, 31.5 fF
extracted) took 52 ps at both corners, because a wire's delay hardly falls
at FF while a buffer's falls to 0.65. Lane 2 has the same crossing after a
shorter run and ended 26.3 ps early at SS, also more than one buffer.

One buffer is taken as one stage of a pad chain (SLVT ``BUFx12`` with its
short wire, input to input), measured in the chains of lanes 1 and 3: 19.3
to 19.5 ps at SS and 12.7 to 12.9 ps at FF, so 19.4 and 12.8 ps.

2 Fix
=====

The crossings are drawn 0.16 um wide, the next width that M7's width table
allows, with the layer's spacing of 0.072 um for that width
(``create_ndr`` and ``assign_ndr`` in the tree's hook). Routed, lane 0's
crossing has 936 ohm and 56.3 fF, and its wire delay fell from 52.0 to 22 to
25 ps in T18 to T20. The detailed router reported no violation on it.

The placement estimate in the hook then priced the wide wire with a fifth of
the resistance but the capacitance of the least width, 14.2 ps against 24.6
ps routed. T18 balanced on it, gave lanes 0 and 2 one pad too many, and left
lane 0 7.4 ps late at SS and 12.0 ps at FF. From T19 on, the hook global-routes
the top after building the branches and balances on estimates from the
global routes, which put that crossing at 23.1 ps against 24.6 ps, routing
each pad incrementally before measuring it. The hop minimum is measured on
the same estimates, and the repair after it goes back to the placement
estimate as before. In T19 the repairs after the balance moved the root
buffer 3.9 um west of the port while legalizing their own buffers, which put
lane 3 4.5 ps later routed than balanced. T20 fixes the branch buffers and
pads in place once the balance is done.

3 Arrivals
==========

The arrivals against the top's mean are listed below. Est. is the hook's own
report after the balance, routed the report after routing, and flat the
partition's mean in flat timing less the top's mean in the routed report.

==============  ======  ======  ======  ======  ======  ======  ======  ======
SS              T17     T17     L11     T18     T19     T20     T20     L13
                est.    routed  flat    routed  routed  est.    routed  flat
==============  ======  ======  ======  ======  ======  ======  ======  ======
Top's mean      425.4   429.8   \-      432.3   431.4   431.9   432.3   \-
``u_frontend``  -8.0    -3.3    -0.7    -7.3    -5.8    -7.3    -5.5    -3.0
``u_lane0``     +18.9   +15.1   +19.1   +7.4    -13.2   -14.7   -15.7   -13.0
``u_lane1``     -7.4    -9.2    -7.0    -12.3   -11.4   -13.1   -12.2   -10.1
``u_lane2``     -19.8   -26.3   -22.3   +3.9    -15.7   -15.7   -17.7   -15.6
``u_lane3``     -16.8   -18.4   -16.3   -16.8   +2.6    -2.4    -0.7    +1.4
==============  ======  ======  ======  ======  ======  ======  ======  ======

==============  ======  ======  ======  ======  ======  ======  ======  ======
FF              T17     T17     L11     T18     T19     T20     T20     L13
                est.    routed  flat    routed  routed  est.    routed  flat
==============  ======  ======  ======  ======  ======  ======  ======  ======
Top's mean      288.8   292.6   \-      294.1   293.3   294.2   294.6   \-
``u_frontend``  -1.9    +0.6    +2.0    -1.9    -0.5    -2.4    -1.2    +0.1
``u_lane0``     +32.2   +28.3   +30.8   +12.0   -1.1    -3.6    -4.3    -2.8
``u_lane1``     -4.9    -7.4    -6.3    -9.2    -8.3    -10.2   -9.9    -8.7
``u_lane2``     +1.5    -4.5    -2.0    +4.4    -8.6    -9.2    -11.1   -10.0
``u_lane3``     -9.3    -11.7   -10.5   -9.4    +3.6    -1.1    -0.2    +1.0
==============  ======  ======  ======  ======  ======  ======  ======  ======

In T20 every partition lies within one buffer of the top's mean at both
corners, estimated, routed and flat, and each routed pin arrival is within
2.2 ps of the balance's estimate. The mean inside each partition in flat
timing is 2.1 to 2.8 ps later than its pin arrival plus the mean measured on
the partition's own database, since that mean starts from an ideal edge at
the pin.

4 Timing
========

The top's own report after routing (``route-timing-brb_top``) and flat timing
are compared below. The flat figures are setup at SS and hold at FF.

========================================  ======  ======  ======  ======
Check (ps)                                T17     T18     T19     T20
========================================  ======  ======  ======  ======
Top, setup at SS                          +31.8   +28.1   +29.6   +27.6
Top, hold at SS                           +49.6   +44.1   +45.2   +47.9
Top, setup at FF                          +170.6  +156.6  +170.3  +168.5
Top, hold at FF                           +8.1    +9.6    +10.3   +8.5
Flat, setup at SS                         +27.9   \-      +27.9   +27.9
Flat, hold at FF                          +12.1   \-      +11.5   +8.8
Flat, setup of top-class paths at SS      +75.5   \-      +78.2   +50.1
Flat, read stream against its budget, SS  +27.7   \-      +26.2   +27.9
Flat, lane 0's return bus, SS             +43.5   \-      +42.2   +48.5
========================================  ======  ======  ======  ======

The top's worst setup at SS is the read stream into the front end in every
run, and it fell by 4.2 ps as the front end came out 2.2 ps earlier, still
within one buffer. Flat hold at FF, also on the read stream, fell from +12.1
to +8.8 ps. The worst top-class setup path in flat timing
(``m_axis_tready`` to the output slice) fell from +75.5 to +50.1 ps in T20,
against +78.2 ps in T19, and its cause was not traced.

5 Not Checked
=============

Sign-off was not run on T18 to T20, so its slack, clock and layout checks,
the DRC decks and the GDS of the wide crossings are unchecked. The global
router reported 3 tracks of overflow on 3 gcell edges in T20 against 2 on 2
in T17, and the detailed router no violation in either. The estimate of a
wide wire after the database is read again ignores its rule (54.3 ps for the
crossing of T19's tree database), so a script that times a saved stage with
the placement estimate sees the crossings at their least width.
