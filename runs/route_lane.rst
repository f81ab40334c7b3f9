..
   ----------------------------------------------------------------------------
   route_lane.rst  First routed lane and its whole sign-off run
   ----------------------------------------------------------------------------

====================================================
Run R1: First Routed Lane and Its Whole Sign-off Run
====================================================

The lane was taken from placement through clock tree, hold repair, global and
detailed routing, fill and GDS, and the whole sign-off run was made on it with
``signoff run signoff/brb_lane.toml`` (18 min 43 s). The figures below come
from that run's report.

==================================  ==============================  ==========
Figure                              Measured                        Limit
==================================  ==============================  ==========
Setup slack, func, SS / TT / FF     +16.1 / +54.4 / +74.8 ps        0
Hold slack, func, SS / TT / FF      -10.5 / -14.1 / -17.3 ps        0
Clock latency, skew                 274.9 ps, 33.4 ps               \-
Router violations, DRC markers      0, 0                            0
Static IR drop                      0.47%                           1.0%
Power, workload                     56.1 mW, of which macros 44.3   \-
Lines, branches covered             98.3%, 96.3%                    90%, 90%
==================================  ==============================  ==========

The run passed lock, placement, size, design, grid, macros, crossings,
coverage, equiv, bench, parasitics, electrical, corners, lvs, routing,
exceptions, constrained, sdc, rtl, gatesim, power and drc, and failed the
checks below, each of which stands in ``signoff/pending``.

::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail hold/func/FF: -0.017311 ns (at least 0), in_data[7] to in_data_q[7]$_DFF_P_/D; 93 of 14447 endpoints miss, by 1.291 ns in all
   fail slew/func/TT: 81.807 ps (at most 60), u_land.u_pull_sum.g_channel[3].part_q[1][23]$_DFF_P_/CLK; 29 of 6473 pins over
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The hold misses are the input port registers, which sit at their pins and
are timed against an input delay of 0 ps minimum: the flow's hold repair does
not reach them yet. The clock slew is on one leaf of the pull-sum unit. The
mutant figure is one short of the alone run M2b, because the run shared the
machine and a proof of equivalence did not finish. The record check fails
because no figures are recorded yet.

Not run yet: the front end's and the top's back end.
