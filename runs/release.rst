..
   ----------------------------------------------------------------------------
   release.rst  Release 1.0 build and its verdicts
   ----------------------------------------------------------------------------

========================================
Runs R5, F4, T11, L4 and M7: Release 1.0
========================================

Release 1.0 is the build of commit a23d1c7, run as
``make signoff RECORD=--record THREADS=8`` in a fresh clone with an empty
build folder. It took 2,972 s. Every level was built from its sources to GDS,
the partitions' views were written one corner a session, the whole sign-off
ran on the lane, the front end and the top, then the project's own checks and
``make handoff``. The same build without the last commit (a first release
build, runs R4, F3, T10, L3 and M6 at f5c39aa) gave byte-identical partitions
and failed the top's electrical check, which the closure record describes.

1 Sign-off
==========

The verdict lines are listed below.

::

   SIGNOFF OPEN brb_lane (not signed off): 27 passed; open: mutants
   SIGNOFF PASS brb_frontend: 28 passed
   SIGNOFF OPEN brb_top (not signed off): 28 passed; open: levels

The lane's only open item is its mutant check, 25 of 30 caught against 26
(``signoff/pending``), and the top's only open item is its levels check,
which takes the lane's verdict. The main figures are listed below and stand
in ``runs/signoff.csv``.

==========================  ===========  ===========  ===========
Figure                      Lane         Front end    Top
==========================  ===========  ===========  ===========
Setup at SS (ps)            +49.7        +3.8         +0.6
Hold at FF (ps)             +11.6        +12.1        +7.5
Clock insertion at SS (ps)  236.2        233.8        421.7
Clock skew (ps)             35.8         25.9         41.7
Static IR drop              0.68%        0.44%        1.29%
Power at TT (mW)            56.4         30.7         260.7
Lines, branches covered     98.4, 96.5   100, 100     99.0, 97.6
Mutants, all and control    25, 15       27, 19       27, 17
Synthesized cells           34,509       17,080       9,278
Routed cells                42,069       23,465       14,825
Router, DRC, LVS            0, 0, pass   0, 0, pass   0, 0, pass
==========================  ===========  ===========  ===========

2 Flat Timing
=============

``make flat-timing`` read every level's final netlist and one SPEF of the
flat design joined from the levels' extractions (1,064 partition pins joined
into 1,063 nets, every driver annotated), in the ``func`` mode. Its summary
is listed below.

::

   Corner Run         Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing  Port misses
   SS     misses            2.7          0.0        0       25.3          0.0        0           19
   FF     met             156.9          0.0        0       12.4          0.0        0            0

The worst path of each class at SS (setup) and FF (hold) is listed below.

==========  ===============  =============
Class       Setup, SS (ps)   Hold, FF (ps)
==========  ===============  =============
inside      +20.1            +12.4
hop         +208.4           +87.8
port        +2.7             +21.9
top         +58.7            +13.0
==========  ===============  =============

Every partition port path met its budget at FF, and every one at SS but 19
read-stream inputs of the front end, which arrived up to 8.0 ps after its
700 ps budget::

   u_frontend  read_stream  in  u_frontend/s_axis_tdata[130]  700.0  1143.4  1135.9  -7.5 miss

Their flat paths meet setup (+2.7 ps on the worst). The cause and the
attempts are in the closure record, section 2.10, and the item stands in
``signoff/pending``.

3 Own Checks
============

The project's own checks gave the results below.

===============  ==========================================================
Check            Result
===============  ==========================================================
xcheck           pass, 19 control outputs known in each of 6,000 cycles
sram-model       pass, 16 checks
scan-shift       pass, 24 of 24 chains at the top, 4 of 4 in each partition
flat-timing      misses, as above
metrics          pass: starting utilization 52.0% in each partition, SLVT
                 16.4% of the unit's 206,566 cells (lane 18.0%, front end
                 11.7%, top 5.3%), skew at SS 36.5, 21.7 and 34.1 ps
pin-map          pass, 548 lane pins traced, 0 faults, 0 feedthroughs
handoff          pass, 50 files and a manifest
===============  ==========================================================

The lane's eleven macro clock pins arrive at 230 to 266 ps at SS against its
flip-flops' mean of 235 ps, the front end's four at 233 to 240 ps against
232 ps. The hand-off's manifest names the run as ``a23d1c7...+modified``,
because ``RECORD=--record`` rewrites ``runs/signoff.csv`` in the checkout
before the hand-off runs.

Not run in this build: the typical corner's own checks beyond sign-off's
``corners`` item, and a functional ECO, for which none was asked.
