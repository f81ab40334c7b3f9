..
   ----------------------------------------------------------------------------
   route_top.rst  First routed tops, their timing misses and fixes
   ----------------------------------------------------------------------------

=========================================================
Runs T1 to T6: First Routed Tops, Timing Misses and Fixes
=========================================================

1 Runs
======

The top was taken from placement through its clock tree, routing and GDS with
the routed partitions' views, six times in a row. Each run was judged by
``signoff run signoff/brb_top.toml --only slack,clocks,electrical``, and T4
to T6 by whole runs, T5 and T6 on a clean checkout by ``make signoff``. T1 was
on the first frozen outline (609.12 x 304.56 um), T2 to T6 on the final one
(613.44 x 306.72 um).

===  ======================================  ==========  ==========  ===========================
Run  Change                                  Setup (ps)  Hold (ps)   Other misses
===  ======================================  ==========  ==========  ===========================
T1   first routed top                        +13.4       +2.3        shift and capture modes
T2   final outline, test modes' resets       -3.9        +0.7        13 unbuffered inputs
T3   margins of 15 ps, port hold buffers     -29.2       +13.5       slew 321.6 ps on scan_out
T4   one port hold buffer, balance at 0.92   +2.2        +6.0        none of these checks
T5   bumps as feed points, wider M8 and M9   +3.2        +15.4       flat hold -6.3 ps
T6   hops held at 65 ps in the flow          +1.1        +15.1       see the flat timing record
===  ======================================  ==========  ==========  ===========================

2 Failures and Fixes
====================

In T1 the shift and capture modes failed on the resets, which had test-port
input delays against ``clk``, so the crossing bound of 1 ns from ``clk`` to
``reg_clk`` applied to ``rst_n`` (-8.1 ns to ``reg_rdata``), and removal at
the synchronizers missed by 28 ps. The resets are now bounded and free of
hold in every mode.

In T2 sign-off's electrical check found 13 register-port inputs without a
buffer, which ``buffer_ports`` had left out. The top now buffers every data
input that has none after global placement.

The read stream into the front end missed hold at FF in T2 and T3. The
flow's hold repair does not act on paths that start at a port: it read
+1.2 ps against its margin of 15 ps. Such endpoints now get RVT buffers until
5 ps are met at FF. In T3 the loop kept the 15 ps margin and put two buffers
on most read-stream bits, which cost 62 ps at SS against about 50 ps of setup
slack::

   fail setup/func/SS: -0.029203 ns (at least 0), s_axis_tdata[175] to u_frontend/s_axis_tdata[175];
        113 of 6894 endpoints miss

With 5 ps, T3's successor still missed hold by 12 ps in the flow (3 ps in
sign-off), because the partitions' clocks arrived up to 21 ps after the top's
mean at FF once routed. The estimates of the top's tree and branches were 8%
longer than the extracted routes at both corners, while a partition's own
tree does not change:

==========================  ==============  ============  ==============
Top flip-flops' mean (ps)   Placement       Global route  Routed
==========================  ==============  ============  ==============
SS                          509.4           \-            471.0
FF                          347.6           388.7         319.1
==========================  ==============  ============  ==============

The balance now takes the top's part of each arrival at 0.92 of its
estimate. In T4 the partitions' registers arrive -15 to +8 ps from the top's
mean at FF and -41 to +15 ps at SS, and slack, clocks and electrical pass
(setup +2.2 ps at SS, hold +6.0 ps at FF).

3 Whole Run of T4
=================

The whole run of T4 failed structure (the unread ``reg_addr[1:0]`` and
``reg_wdata[31:30]`` and the zero bits of the output pixel slots), crossings
(none listed), and equiv and rtl (scan compared with ``scan_en`` free). The
top's configuration now lists all of these with their reasons. Power, IR
drop, mutants, gate-level simulation, bench, coverage, routing and the slack
checks passed.

4 Static IR Drop
================

The first whole run on a clean checkout, with the partitions' power counted
(261 mW), read a drop of 47.8% on VDD: the supplies were fed at the top's M8
pins on the die's west and east edges only. The plan models a bump every 50
um on each rail. With one feed point a bump on its M9 strap the drop read
3.4%, and with each bump a pad of 16 um feeding its M9 and M8 straps 1.8%,
against the top's share of 1.5%. The M8 and M9 straps then went from 1.6 um
at a pitch of 25 um to 2.0 um, the layers' widest, at 12.5 um, and the drop
read 1.21% (``--only ir`` on the clean checkout's partitions and that top).

5 Flat Timing
=============

Flat timing of T5 (``make flat-timing``) met setup at SS by +7.5 ps but
missed hold at FF by 6.3 ps on four bits of the dispatch hop from the front
end to lane 1, where 32 pins also fell below the lane's 50 ps input minimum.
The partitions' routed clocks had moved by up to 15 ps against each other
from the estimates by which the top's flow held its hops, so the flow now
holds each hop at 65 ps after the receiver's mean arrival (T6).

