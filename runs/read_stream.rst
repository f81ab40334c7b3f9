..
   ----------------------------------------------------------------------------
   read_stream.rst  Read-stream margin after release 1.0
   ----------------------------------------------------------------------------

==================================================
Runs H1, F5, R6, T12, L5: Read-Stream Margin
==================================================

Release 1.0 (runs F4, T11, L4) left the read stream as the thinnest path at
every level: the front end's own worst setup was +3.8 ps at SS, the top's
setup on the ``s_axis_*`` inputs +0.6 ps, flat setup +2.7 ps, and 19
read-stream inputs reached the front end up to 8.0 ps after its 700 ps input
budget in flat timing. H1 is a set of readings of release 1.0's build: each
hold check of one read-stream input timed at every stage of the flow with the
estimates that the stage used, and the top's repair after global routing
replayed with a report between its steps. F5 and R6 are the partitions
rebuilt with the first fix below, T12 the top rebuilt on them with the second,
L5 the flat timing of T12. F5, R6 and T12 were judged by
``signoff run --only slack,electrical`` (with ``clocks`` at the top).

1 Front End's Own Setup
=======================

1.1 The Path
------------

::

   Startpoint: s_axis_tdata[177] (input port clocked by clk)
   Endpoint: u_receive.entry0_data[177]$_DFF_P_
        0.7000    0.9521 v input external delay
        0.0300    0.9841 v input431/Y (BUFx2_ASAP7_75t_R)
        0.0283    1.0124 v hold4550/Y (BUFx2_ASAP7_75t_R)
        0.0284    1.0408 v hold4551/Y (BUFx2_ASAP7_75t_R)
        0.0282    1.0690 v hold4552/Y (BUFx2_ASAP7_75t_R)
        0.0309    1.0999 v rebuffer1589/Y (BUFx2_ASAP7_75t_R)
        0.0298    1.1298 v hold7201/Y (BUFx2_ASAP7_75t_R)
        0.0392    1.1689 v hold6563/Y (BUFx4_ASAP7_75t_R)
                  0.0038   slack (MET)

The receive flip-flops hang on the gated branches of ``u_receive``'s two
entry gates, whose leaf nets run along the whole 285 um west edge. Their
hold check at FF counts from the reference register of the 0 ps minimum
input delay, early, against the receive flip-flop's clock, late, with no
reconvergence credit between the two, 8 ps of hold uncertainty and the flow's
15 ps margin. The buffers came from three steps: ``hold4550`` to ``hold4552``
from the repair after the tree, ``rebuffer1589`` from placement (SLVT there,
swapped to RVT after the tree), and ``hold7201`` and ``hold6563`` from the
repair after global routing.

1.2 Which Check Asked for Them
------------------------------

The hold check of the input at FF, in the layout flow's mode with both
corners loaded, is listed below for each stage and estimate. The gap is the
receive flip-flop's late clock arrival less the reference register's early
one.

==========================================  =========  =======  ======  ===========
Stage and wire estimate                     Reference  Receive  Gap     Hold slack
                                            (ps)       (ps)     (ps)    (ps)
==========================================  =========  =======  ======  ===========
After the tree, placement, layer values     152.4      179.0    26.7    +16.7
After the tree, global routes, layer        156.5      192.1    35.6    +7.5
values (the repair after global routing)
Sign-off extraction (F4, ``entry1``)        144.7      170.1    25.5    +29.7
After the tree, global routes, extraction   142.0      168.2    26.3    +17.0
rules
==========================================  =========  =======  ======  ===========

The repair after global routing saw +7.5 ps against its 15 ps margin and
added ``hold7201`` and ``hold6563``, about 25 ps at FF and 70 ps at SS. With
the platform's layer values the global routes put the receive flip-flops'
clock about 10 ps later against the reference than extraction did, because
their leaves are long wires. The same stage with the extraction rules reads
+17.0 ps and adds nothing. Without any of its hold buffers the input is
still short of hold, by about 29 ps at FF in the extracted F4 layout (the
five cells after the input buffer give 58.5 ps there), so three buffers of
about 11 ps are needed and two more were not. F2, at the same RTL, had no
buffer from global routing on these inputs, which is why its front end read
+19.4 ps.

1.3 Fix
-------

The partitions now estimate their wires from the platform's extraction rules,
as the top has since run K1 (``flow/common/wire_rc.tcl``). The same input in
F5, with sign-off's extraction, is listed below against F4.

==========================================  =========  =========
``s_axis_tdata[177]`` into ``u_receive``    F4         F5
==========================================  =========  =========
Cells after the input buffer                5          4
Setup at SS, ``entry0_data[177]`` (ps)      +3.8       +46.9
Hold at FF, ``entry1_data[177]`` (ps)       +29.7      +20.1
==========================================  =========  =========

The front end's worst setup moved to ``dispatch_credit[3]`` into
``credit[3]``, at +25.0 ps, and its hold stayed at +12.5 ps. The lane took the
same estimates: its setup went from +49.7 to +31.3 ps and its hold from
+11.6 to +6.2 ps, the worst now a scan input into the first flip-flop of its
chain, which the top holds 15 ps above its budget.

2 Read Stream at the Top
========================

2.1 The Misses
--------------

::

   u_frontend  read_stream  in  u_frontend/s_axis_tdata[134]  700.0  1143.9  1135.9  -8.0 miss
        650.00 1100.30 v input external delay
         23.09 1125.19 v input103/Y (BUFx2_ASAP7_75t_L)
         30.21 1155.40 v hold6326/Y (BUFx2_ASAP7_75t_R)

The 19 inputs that missed are exactly the 19 whose top-level wire holds a
hold buffer, a 30 ps RVT buffer at SS between the port buffer and the front
end's pin. The others arrive up to 30 ps earlier.

2.2 Cause
---------

``hold6326`` was not in the database after the tree and was added by the
repair after global routing. The replay of that step gave the hold slack at FF
of ``u_frontend/s_axis_tdata[134]`` after each of its steps.

=================================  ===========
Replay of the step, T11            Hold at FF
=================================  ===========
After global routing               +24.6 ps
After slew and capacitance repair  +24.6 ps
After setup repair                 +24.6 ps
After hold repair                  +40.5 ps, with a hold buffer
=================================  ===========

The input met its 15 ps margin before the hold repair, and no read-stream
pin was among the endpoints under that margin. The repair also pads hold on
paths that meet the margin narrowly, and so put a buffer on 19 of them. In
sign-off they had +35.5 ps with it, about 23 ps without it. The balance of
the front end's clock, which three earlier attempts adjusted (T8, T9 and a
read-stream hold margin of 5 ps), was not the cause.

2.3 Fix
-------

The read stream's hold is taken out of the flow's repair after the tree and
after global routing, and the port hold step, which times every path from a
port, mends it to 5 ps at FF (``flow/brb_top/clock_tree.tcl`` and
``global_route_post.tcl``). Sign-off reads the committed constraints, which
time these paths. In T12 the port hold step added no buffer at either stage:
the read stream's hold at FF was +21.5 ps or more on the global routes.

2.4 Clock Paths
---------------

The top's worst read-stream setup path in T11 launches at the reference
register's clock, 450.3 ps late-derated (428.9 ps without the derate), and
is captured at the front end's ``clk`` pin, 178.8 ps early-derated (188.2 ps
without). The derates on the two clock paths cost the path 30.8 ps at SS,
21.4 ps on the launch and 9.4 ps on the capture. A trunk shared by the top's
tree and the partitions' branches would not give that back. The launch is a
port delay counted from a reference register's clock pin, and the timer gives
no reconvergence credit between that pin's latency and the capture clock:
the front end's own read-stream paths share two buffers of their clock paths
(``clkbuf_0_clk`` and ``clkbuf_1_0__f_clk``) and show 0.0 ps of pessimism
removed. The partitions therefore keep branches of their own, which the
balance needs.

This was the fourth attempt at the read-stream budget. It needed neither a
slower threshold voltage in the partitions' clock pads nor a new split of the
350 ps after the agent's 650 ps, and the budgets stand as the Budgets and
Outline document gives them.

3 Figures
=========

The figures before and after are listed below, for release 1.0, for the runs
above and for release 1.1 (runs R9, F8, T15 and L8), which added leaf
clusters of at most 30 um in the partitions (release record, section 2.1).
Setup is at SS and hold at FF, as sign-off reads them.

==============================================  ===========  ============  ============
Figure                                          Release 1.0  F5, R6, T12,  Release 1.1
                                                             L5
==============================================  ===========  ============  ============
Front end, worst setup (ps)                     +3.8         +25.0         +20.2
Front end, worst hold (ps)                      +12.1        +12.5         +11.7
Lane, worst setup (ps)                          +49.7        +31.3         +34.2
Lane, worst hold (ps)                           +11.6        +6.2          +14.1
Top, worst setup (ps)                           +0.6         +22.6         +23.0
Top, worst hold (ps)                            +7.5         +10.0         +9.4
Top, worst ``s_axis_*`` setup, func (ps)        +0.8         +14.9         +22.8
Flat setup (ps)                                 +2.7         +25.3         +27.9
Flat hold (ps)                                  +12.4        +11.3         +12.1
Read-stream inputs over the 700 ps budget       19, by up    none, the     none, the
                                                to 8.0 ps    worst 14.3    worst 27.7
                                                             ps within     ps within
==============================================  ===========  ============  ============

The top's ``s_axis_*`` figures are the view check's timing of the routed top
in the ``func`` mode with sign-off's parasitics (run V1 of the hand-off record
for release 1.0, the release build for 1.1), and that of T12 the same timing
of T12.

Not run in F5, R6 and T12: the function, layout and deck checks, and the
clock check of the partitions, which the release builds ran. R6's layout is
that of the first release build of 1.1, whose lane failed the clock check
(release record, section 2.1).
