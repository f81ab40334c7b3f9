..
   ----------------------------------------------------------------------------
   signoff_final.rst  Whole sign-off of every level from a clean checkout
   ----------------------------------------------------------------------------

==========================================================
Runs R3, F2, T6, L2 and M4: Sign-off from a Clean Checkout
==========================================================

1 Runs
======

``make signoff THREADS=8 RECORD=--record`` was run on a fresh clone with an
empty build folder. It built every level from its sources to GDS, wrote the
partitions' views one corner a session, built the top on them, ran the whole
sign-off of the lane (R3), the front end (F2) and the top (T5), and the
project's own checks. Two fixes followed in the same checkout: the top's
supply bumps and upper mesh (T5 read 47.8% of static drop) and the top's hop
minimum (flat timing missed hold by 6.3 ps). Only the top was built again,
from its floorplan and then from its clock tree, and its whole run was
repeated as T6. The lane's run was repeated once after its pending record
row was removed; its figures did not move. The own checks were run again on
T6 (L2 for flat timing, M4 for metrics, the pin map and scan shift).
``runs/signoff.csv`` holds the figures of R3, F2 and T6, written by
sign-off's ``--record``.

The verdicts are listed below.

::

   SIGNOFF OPEN brb_lane (not signed off): 26 passed; open: mutants
   SIGNOFF PASS brb_frontend: 26 passed
   SIGNOFF OPEN brb_top (not signed off): 27 passed; open: levels

The lane's only open item is its mutant check::

   OPEN  mutants      1 of 2 items passed, 1026 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The top passes every check of its own, and its levels check takes the lane's
open verdict::

   PASS  slack        63 of 63 items passed, 57 s
   PASS  ir           2 of 2 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  drc          3 of 3 items passed, 971 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail brb_lane: .../signoff/brb_lane/report.json says OPEN [open: listed at the block's level]

2 Figures
=========

The main figures of the three runs are listed below. Slack is the worst over
the modes and corners that sign-off reads.

===================================  ==========  ==========  ==========
Figure                               Lane (R3)   Front end   Top (T6)
                                                 (F2)
===================================  ==========  ==========  ==========
Setup slack at SS (ps)               +29.1       +19.4       +1.1
Hold slack at FF (ps)                +12.9       +12.0       +15.1
Clock latency at SS (ps)             248.7       280.0       532.5
Clock skew (ps)                      45.5        25.5        39.1
Static IR drop (limit)               0.66% (1%)  0.44% (1%)  1.29% (1.5%)
Power, workload (mW)                 56.3        30.8        261.5
Mutants, all and control             25, 15      27, 19      27, 17
Lines and branches covered           98.4, 96.5  100, 100    99.0, 97.6
Router violations, DRC markers       0, 0        0, 0        0, 0
Die (um)                             139.59 x    28.674 x    613.44 x
                                     285.12      285.12      306.72
===================================  ==========  ==========  ==========

3 Own Checks
============

The four-state reset check passed (19 control outputs known in every cycle
after reset), and so did the macro model check. Scan shift passed through all
4 chains of each partition and all 24 chains of the top, on the final
netlists. The level metrics (M4) found a starting utilization of 52.0% in
both partitions by the macros' outlines, 18.9% of the lane's cells, 13.6% of
the front end's and 10.7% of the top's in SLVT, 17.6% over the whole unit of
209,611 cells, and skews at SS of 43.7, 22.1 and 29.6 ps. The pin map check
traced all 548 lane pins to their own bus bits, with every lane on its edge
and in its order and no feedthrough.

Flat timing of T6 (L2), with both levels' netlists and every instance's SPEF
read at its place, met setup at SS by +3.9 ps (the read stream into the
front end) and hold at FF on every functional path. It missed:

::

   FF  hold  -0.1 ps   scan_in[15] to u_lane2/u_phase.status_busy$_DFF_P_/SI
   FF  port  -7.7 ps   9 dispatch inputs of lane 1 under the lane's 50 ps input minimum
   SS  port  -264 ps   20 scan inputs over their func-mode budget of 40% of the period

The dispatch hop's flat hold is met, but the hop arrives earlier than the
minimum that the lane closed to, since lane 1's registers are clocked later
than the front end's at FF. The scan inputs take 40% of the period
at both levels, which only the 10 ns of the shift mode allows. These stand
in ``signoff/pending`` as the project's own rows.
