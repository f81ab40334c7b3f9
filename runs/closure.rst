..
   ----------------------------------------------------------------------------
   closure.rst  Closure of the first full pass, class by class
   ----------------------------------------------------------------------------

==========================================
Runs K1, T7 to T11: Closure Class by Class
==========================================

The first full pass (runs R3, F2, T6, L2 and M4) left the lane open on its
mutant check, the top open through the lane, and flat timing with three
misses. Each class of miss is recorded below with the failing lines, the
cause, the fix and the figures before and after. K1 is a reading of the T6
database and its extractions, T7 to T9 are trial tops on partitions rebuilt
with the changes below, T10 the first release build and T11 the second, the
release, whose record is ``release.rst``.

1 Runs
======

The trial tops were routed from placement on partitions rebuilt at each step,
and judged by the flow's own report and by
``signoff run signoff/brb_top.toml --only slack,clocks``.

===  ================================================  ==========  ==========  ===========  ===========
Run  Change                                            Flow setup  Flow hold   Sign-off     Sign-off
                                                       (ps)        (ps)        setup (ps)   hold (ps)
===  ================================================  ==========  ==========  ===========  ===========
T6   first full pass, balance at 0.92 of the estimate  -38.9       +14.3       +1.1         +15.1
T7   estimates from the extraction rules, balance at   +3.9        +13.9       +3.1         +12.4
     SS, scan inputs held 15 ps over their budget
T8   T7 with every macro clock pin on a leaf           +0.6        +14.2       +4.7         +5.2
T9   T8 with no partition late at SS                   +7.0        +15.2       +4.9         +13.8
T10  first release build, clean checkout               +1.6        +14.6       +2.9         +9.9
T11  release, repair after global routing at 40% slew  -1.7        +13.0       +0.6         +7.5
===  ================================================  ==========  ==========  ===========  ===========

The flow's report of T6 times the layout flow's mode, in which ``scan_en`` is
free and the shift paths are timed at 1 ns. The release build, which ran from
a clean checkout with all of the changes, is recorded in the release record.

2 Classes
=========

2.1 Lane Mutants
----------------

::

   OPEN  mutants  83.333 % (at least 85), 25 of 30 caught

The lane's draw caught 25 of 30 against 26 in R3. A third attempt, different
from the rounding and odd-sum cases (M2b) and the longer proof time-out (M3),
added a bench run with a core reset in every lane phase, a tile at once after
each, output stalls during blend, and a check of each output beat when it is
first offered (run M5 in the mutants record). The draw still caught 25 of 30,
with the same five survivors, which a comparison of every output port in every
cycle of all twelve runs did not tell apart from the RTL. The item stays in
``signoff/pending`` with the survivors' analysis, and the lane, and the top
through its levels check, are not signed off on that item alone.

2.2 Flat Hold at FF
-------------------

::

   -0.1  scan_in[15]  u_lane2/u_phase.status_busy$_DFF_P_/SI

The scan inputs kept the views' own hold check at the top, with no margin
over their 0 ps budget, while every hop was held 15 ps over its budget. The
top now holds each scan input at least 15 ps after the receiving partition's
mean arrival at FF as well.

Reading the failing paths showed a fault of the flat timing itself. It read
each level's SPEF on its own and took OpenSTA to join a net at the partition
pin, but OpenSTA keeps one network a net, found from the highest net, so a
net that crosses a partition's edge lost one or both of its portions. A lane's
output buffer drove 0.4 fF where the top puts 33 fF of wire, and a hop into
the gather read +0.5 ps of hold where it has +86.3 ps (a trial top's
database, before and after the join). ``scripts/spef_merge.py`` now joins the levels' SPEF into
one SPEF of the flat design, and the flat run stops on a pin that it cannot
join. Both the scan-input miss of L2 and the dispatch miss below were read
on the faulty join, in which the top's wire before a partition input was
kept and the partition's part after it dropped.

2.3 Hop Minimum at FF
---------------------

::

   u_lane1  dispatch  in  61  ...  -7.7  u_lane1/in_data[58]

Lane 1 was clocked 19.7 ps after the front end at FF (run K1, flow
extraction). The balance expected 5.6 ps of it; the rest was estimate error:
the front end's branch, two 100 um M6 wires, shrank 20 ps once routed and lane
1's pad chain 9 ps. The top held each hop at 65 ps after the receiver's mean
by the estimates, so the hop lost what the estimates got wrong. With the
estimates of section 2.6 the partitions' pin arrivals come within 6 ps of
extraction, and each hop is held to its minimum measured on them at FF.

2.4 Test-Port Budgets
---------------------

::

   u_lane3  test  in  u_lane3/scan_in[3]  400.0  1241.4  978.0  -263.5 miss

The tester, the top's wires and each partition took 40% of the period apiece
on the chain ports. They are now shared as 40%, 30% and 30% in every mode
(Budgets and Outline, section 4.5), and the partitions' constraints and
configurations give ``scan_in`` and ``scan_out`` 70%. The routed lane and
front end of R3 and F2 met the new budgets before their flows were rerun
(scan inputs +34.9 and +35.9 ps at SS, scan outputs +54.4 and +102.4 ps).

2.5 Early Run of the Placed Top
-------------------------------

The stand-in views now carry one view a corner (run E2 in the early record),
and the early run passes the sdc check, 33 of 33.

2.6 Clock Balance
-----------------

The top took its part of each partition's arrival at 0.92 of the estimate.
Run K1 compared the estimate of every clock net of T6 with both extractions.
The estimate erred by wire, not by a fixed share: its capacitance on the long
M6 and M7 clock wires was 30 to 45% over extraction and its resistance 12%.
``set_wire_rc -clock`` had no effect, since the router's estimator prices
clock trunks by their layers. The branches over lanes 0 and 2, which cross
their lane on 296 um of M7, shrank by 12 to 13% once routed, the pad chains of
lanes 1 and 3 by 3 to 5%, and the top's own tree by 8.8%, so the factor
over-corrected some partitions and under-corrected others:

==============  ==================  =================  =========================
Partition       Pin at SS, T6 est.  Pin at SS, routed  Error of 0.92 x estimate
==============  ==================  =================  =========================
``u_frontend``  279.1 ps            256.6 ps           +4.5 ps
``u_lane0``     296.5 ps            258.5 ps           -9.6 ps
``u_lane1``     316.8 ps            306.8 ps           +20.0 ps
``u_lane2``     288.8 ps            255.5 ps           -5.5 ps
``u_lane3``     315.4 ps            299.6 ps           +14.2 ps
==============  ==================  =================  =========================

The top now estimates its wires from the platform's extraction rules (a hook
in ``tools/``), and the factor is gone. In T7 the partitions' pin arrivals at
the tree came within 6 ps of the routed ones at both corners, and the top's
mean within 11 ps.

==============  =========  =========  =========  =========
T7 (ps)         SS est.    SS routed  FF est.    FF routed
==============  =========  =========  =========  =========
Top's mean      427.4      436.5      286.3      294.0
``u_frontend``  196.1      201.8      135.5      139.2
``u_lane0``     199.4      198.9      151.9      151.1
``u_lane1``     192.6      193.4      127.7      127.6
``u_lane2``     201.7      198.5      148.3      145.4
``u_lane3``     202.7      204.5      136.2      136.9
==============  =========  =========  =========  =========

A buffer's delay at FF is about 0.65 of its SS delay and a wire's 0.92 to
0.96, so a branch with a long wire and one of pad buffers that agree at one
corner are apart at the other. Balanced exactly at SS, the partitions would
be 22 ps apart at FF (K1). Buffers can only delay a partition, and lane 0's
branch is already the latest at FF, so the arrivals cannot agree at both
corners with pads. The partitions are balanced at SS, where the read stream
and the hops take their setup from the balance, and the hops are held at FF
by the minimum of section 2.3. A trial that balanced at FF within 30 ps at SS
left lane 2 30 ps early at SS and was not kept.

Each partition now ends within one pad before the top's mean at SS. A pad
that left the front end late at SS was kept in T8 when it overshot by less
than it corrected, and the late front end was late at FF too, where its
read-stream inputs took hold buffers that cost more setup than the late clock
gave (T8 +0.6 ps against T9 +7.0 ps in the flow's report).

2.7 Early Lane Macro
--------------------

One macro of each lane, level-0 bank 6, was clocked at 92.8 ps against the
flip-flops' mean of 248.7 ps at SS (K1), and two of the front end's register
files at 173 and 202 ps against 272 ps. It was a fault, not an early clock:
the hook that hangs the macros on the tree after it is built took any buffer
that drove a clock gate as a leaf of the flip-flops' tree, and bank 6 was
nearest such a buffer high in the tree. Clock gates are now left out of that
test, and the hook stops if a macro pin lands more than 100 ps from the
flip-flops' mean. Bank 6 then arrives at 247.3 ps, with the other ten
between 247 and 272 ps. A bound of 40 ps was seen to stop the hook.
Since the macro clock gates of release 1.5 the hook takes the clock pins from
the macros themselves and stops on a macro without one, and it was seen to
stop the lane's tree stage on bank 6's clock pin delayed by two buffers.

2.8 Port Lists, Sizes and Pictures
----------------------------------

The top's stand-in views now take the partitions' port lists from the team's
synthesis tool, through ``tools/``, with byte-identical results. The
specification gives the sizes of the frozen synthesis and explains the
lane's size by instance. The README's picture now shows the partitions'
outlines, the macro columns and the top's own routes.

2.9 Slew After Routing
----------------------

The first release build (T10) failed sign-off's electrical check on five
pins::

   fail slew/func/SS: 5 pins over; worst _09515_/A1 0.3386 ns (at most 0.32)

An INVx1 in the north channel drives 90 um of M4 to three cells of the
register bridge, about 19 fF of wire and coupling in both extractions. The
flow's own timing of the routed top read 32 ps of slew at the same pin, and
reported no pin over the limit. The difference between the two was not
explained. The repair after global routing now works to a margin of 40%,
and placement keeps its 20%. On a copy of the T10 build rerun from placement
with that change, sign-off's electrical check passed, with setup +0.6 ps and
hold +7.5 ps. A margin of 40% at placement as well passed the electrical
check but left setup at -6.3 ps on the read stream, and was not kept.

2.10 Read-Stream Budget of the Front End
----------------------------------------

Flat timing of T10 met setup at SS (+2.6 ps) and hold at FF, but 19 inputs
of the read stream arrived at the front end up to 7.8 ps after its 700 ps
budget at SS::

   u_frontend  read_stream  in  u_frontend/s_axis_tdata[134]  700.0  1147.9  1140.1  -7.8 miss

The front end's budget leaves the top 50 ps of the cycle after the agent's
650 ps, for its port buffer (about 30 ps at SS) and the west channel, counted
from the front end's own mean arrival. The balance leaves the front end up to
one pad buffer (about 18 ps at SS) before the top's mean, which the top's 50
ps must then cover as well. A front end later than the top's mean is later
at FF too, where its inputs take hold buffers at the top that cost more setup
than the late clock gives (T8). Three balances were tried: rounding to the
nearer pad (T8, the front end 15 ps late, setup +0.6 ps in the flow), the
read stream held for hold to 5 ps instead of 15 ps at the top (a trial on
T8's partitions, +1.1 ps, not kept), and no partition late (T9 and the
release, setup +2.6 ps flat, the budget missed by up to 7.8 ps). The item is
open in ``signoff/pending``. A finer step than a pad, such as a pad of a
slower Vt, which adds about 9 ps at SS and 3 ps at FF, was not tried.

3 Before and After
==================

The figures of the first full pass and of the release are listed below.

=====================================  ===========================  ==============================
Class                                  First full pass              Release (R5, F4, T11, L4, M7)
=====================================  ===========================  ==============================
Lane mutants, all and control          25 of 30, 15 of 20 (R3)      25 of 30, 15 of 20, open
Flat hold at FF                        -0.1 ps (L2)                 +12.4 ps
Hop inputs at FF against 50 ps, flat   -7.7 ps, 9 misses (L2)       no miss
Scan inputs against budget at SS       -263.5 ps, 20 misses (L2)    no miss
Early run of the placed top, sdc       30 of 33 (E1)                33 of 33 (E2)
Top setup at SS, sign-off              +1.1 ps (T6)                 +0.6 ps
Top hold at FF, sign-off               +15.1 ps (T6)                +7.5 ps
Balance factor                         0.92                         none
Lane bank 6 clock at SS                92.8 ps, mean 249 (M4)       230 to 266 ps for the 11
                                                                    macros, mean 235 (M7)
Read-stream budget at SS, flat         met (L2, unjoined SPEF)      -8.0 ps, 19 misses, open
=====================================  ===========================  ==============================

The read-stream budget was met in L2 on SPEF that dropped the portions of
crossing nets, and a trial top measured with the joined SPEF missed it as
well (section 2.10).
