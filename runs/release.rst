..
   ----------------------------------------------------------------------------
   release.rst  Release builds and their verdicts
   ----------------------------------------------------------------------------

==========================
Release Builds 1.0 to 1.2
==========================

1 Release 1.0
=============

Runs R5, F4, T11, L4 and M7. Release 1.0 is the build of commit a23d1c7, run as
``make signoff RECORD=--record THREADS=8`` in a fresh clone with an empty
build folder. It took 2,972 s. Every level was built from its sources to GDS,
the partitions' views were written one corner a session, the whole sign-off
ran on the lane, the front end and the top, then the project's own checks and
``make handoff``. The same build without the last commit (a first release
build, runs R4, F3, T10, L3 and M6 at f5c39aa) gave byte-identical partitions
and failed the top's electrical check, which the closure record describes.

1.1 Sign-off
------------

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

1.2 Flat Timing
---------------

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

1.3 Own Checks
--------------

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

2 Release 1.1
=============

2.1 Builds
----------

Release 1.1 is the build of commit bb28074, run as
``make signoff RECORD=--record`` (four threads) in a fresh clone with an
empty build folder. It took 3,809 s and exited with status 0. Every level was
built from its sources to GDS, the partitions' views were written one corner
a session, the whole sign-off ran on the lane, the front end and the top,
then the project's own checks, ``make handoff`` and the view check.

A first release build, of the tree of commit f3ce337 (runs R7, F6, T13, L6
and M8), failed in two places::

   FAIL  clocks  12 of 15 items passed
         fail slew/func/TT: 61.483 ps (at most 60), u_land.current_pair[64]$_DFFE_PP_/CLK; 1 of 6473 pins over
   handoff: ERROR sdc/brb_top_func.sdc is listed from /work/release3/build/handoff/work/sdc/brb_top_func.sdc, not from /var/cache/release3/handoff/work/sdc/brb_top_func.sdc

The lane's clock tree had put a flip-flop 47 um from its leaf buffer into
that leaf's cluster, and the tree's own estimate of its slew was 37 ps. The
trial runs R8, F7, T14 and L7 built the partitions with leaf clusters of at
most 30 um, and the lane's worst clock-pin slew at TT fell to 32.1 ps with
every other figure met. The hand-off's mode check compared the written
constraints' paths under the build folder's link with the folder it points
to, and now compares resolved paths. Both fixes are in bb28074, whose
layouts are those of the trial runs, figure for figure.

2.2 Sign-off
------------

The verdict lines are listed below.

::

   SIGNOFF OPEN brb_lane (not signed off): 27 passed; open: mutants
   SIGNOFF PASS brb_frontend: 28 passed
   SIGNOFF OPEN brb_top (not signed off): 28 passed; open: levels

The lane's only open item is its mutant check, 25 of 30 caught against 26
(``signoff/pending``), and the top's only open item is its levels check,
which takes the lane's verdict. The main figures are listed below against
release 1.0 and stand in ``runs/signoff.csv``.

==========================  ==============  ==============  ==============
Figure                      Lane            Front end       Top
==========================  ==============  ==============  ==============
Setup at SS (ps)            +34.2 (+49.7)   +20.2 (+3.8)    +23.0 (+0.6)
Hold at FF (ps)             +14.1 (+11.6)   +11.7 (+12.1)   +9.4 (+7.5)
Clock insertion at SS (ps)  257.6           279.5           442.5
Clock skew (ps)             30.6            18.5            45.9
Static IR drop              0.69%           0.44%           1.30%
Power at TT (mW)            56.6            30.9            262.0
Lines, branches covered     98.4, 96.5      100, 100        99.0, 97.6
Mutants, all and control    25, 15          27, 19          27, 17
Synthesized cells           34,509          17,080          9,284
Routed cells                41,957          23,302          15,522
Router, DRC, LVS            0, 0, pass      0, 0, pass      0, 0, pass
==========================  ==============  ==============  ==============

Release 1.0's figures are in brackets. The lane gave up setup margin to the
estimates from the extraction rules and the smaller leaf clusters, which made
its tree 21 ps longer, and kept more hold margin.

2.3 Flat Timing
---------------

``make flat-timing`` read every level's final netlist and one SPEF of the
flat design joined from the levels' extractions (1,064 partition pins joined
into 1,064 top nets, every driver annotated), in the ``func`` mode. Its
summary is listed below.

::

   Corner Run         Setup WNS    Setup TNS  Failing   Hold WNS     Hold TNS  Failing  Port misses
   SS     met              27.9          0.0        0       31.6          0.0        0            0
   FF     met             169.3          0.0        0       12.1          0.0        0            0

The worst path of each class at SS (setup) and FF (hold) is listed below.

==========  ===============  =============
Class       Setup, SS (ps)   Hold, FF (ps)
==========  ===============  =============
inside      +27.9            +13.5
hop         +104.5           +90.6
port        +30.0            +12.1
top         +75.5            +12.2
==========  ===============  =============

Every partition port path met its budget at both corners. The read stream's
worst input reaches the front end 27.7 ps before its 700 ps budget at SS::

   u_frontend  read_stream  in  188  27.7  11.0  0  u_frontend/s_axis_tdata[40] / u_frontend/s_axis_tdata[27]

2.4 Own Checks
--------------

The project's own checks gave the results below.

===============  ==========================================================
Check            Result
===============  ==========================================================
xcheck           pass, 19 control outputs known in each of 6,000 cycles
sram-model       pass, 16 checks
scan-shift       pass, 24 of 24 chains at the top, 4 of 4 in each partition
flat-timing      pass, as above
metrics          pass: starting utilization 52.0% in each partition, SLVT
                 15.1% of the unit's 206,652 cells (lane 16.3%, front end
                 12.2%, top 6.3%), skew at SS 27.2, 15.0 and 41.3 ps
pin-map          pass, 548 lane pins traced, 0 faults, 0 feedthroughs
handoff          pass, 53 files and a manifest naming bb28074
view-check       pass, 457 ports at both corners
===============  ==========================================================

The lane's eleven macro clock pins arrive at 266.5 to 301.5 ps at SS against
its flip-flops' mean of 259.3 ps, the front end's four at 283.3 to 295.6 ps
against 277.9 ps. The nine written constraint files matched the committed
constraints at every port (``sdc/<level>_check.txt``), and each of the top's
three views had 132 reset arcs to the register port removed. The manifest's
record line read ``uncommitted`` at the end of the build, since the renewed
record is committed after it. Once it was committed (520784c),
``make handoff-record`` wrote the line again with that commit and the same
hash of the record::

   runs/signoff.csv,record,520784c5332d3bfda56136f34aa24132ecbb28e9,...,e7e250916b2918da8cb32cee7be698f4cebe2cab666c76fc31aa052edae36bd8,...

Not run in this build: the self-tests of the view check and of the
constraint export (``make view-check-selftest``, ``make sdc-export-selftest``),
which were seen to fail on damaged inputs on release 1.0's build (runs V1
and C1), and the typical corner's own checks beyond sign-off's ``corners``
item.

3 Release 1.2
=============

3.1 Build
---------

Release 1.2 is the build of commit ea2c507, run as
``make signoff RECORD=--record`` (four threads) in a fresh clone with an
empty build folder. It took 4,500 s and exited with status 0. Every
level was built from its sources to GDS as for release 1.1, then the ECO of
the top on the routed top (``runs/eco.rst``), the whole sign-off of the lane,
the front end, the top and the ECO, the project's own checks, ``make
handoff`` with the ECO's folder, and both view checks. The partitions' and the
released top's DEF files have the hashes of release 1.1's (the top's is the
file that release 1.1's sign-off read), so runs R10, F9 and T16 repeat R9, F8
and T15 figure for figure. Both hand-off manifests name commit ea2c507, and
after the record's commit ``make handoff-record`` wrote 4ff0007, which holds
the renewed ``runs/signoff.csv``, into their record lines.

3.2 Sign-off
------------

The verdict lines are listed below.

::

   SIGNOFF OPEN brb_lane (not signed off): 27 passed; open: mutants
   SIGNOFF PASS brb_frontend: 28 passed
   SIGNOFF OPEN brb_top (not signed off): 28 passed; open: levels
   SIGNOFF OPEN brb_top_eco (not signed off): 29 passed; open: levels

The lane's only open item is its mutant check (``signoff/pending``), and the
top's and the ECO's only open item is their levels check, which takes the
lane's verdict. The ECO's figures against the released top's are in
``runs/eco.rst``, section 3, and stand in ``runs/signoff.csv`` with those of
the other levels.

3.3 Own Checks
--------------

Every own check passed. The four-state check (19 control outputs known in
each of 6,000 cycles after reset) and the macro model check (16 checks) ran
on the released design. The scan shift passed through all 24 chains of the
released top and of the ECO, and 4 of 4 in each partition. Flat timing met
at both corners with either top (runs L9 and L10, no port miss; L9 repeats
L8: setup +27.9 ps at SS, hold +12.1 ps at FF). The level metrics (SLVT 15.1%
of 206,652 cells) and the lane pin map (548 pins, 0 faults) were taken on
release 1.1's design. ``make eco-assembly`` found both partitions equal cell
for cell in both assemblies. Every written SDC file of the released top, the
ECO's top and the partitions matched the committed constraints. The hand-off
gathered 53 files and the ECO's 22, and both view checks passed on 457 ports
at both corners.
