..
   ----------------------------------------------------------------------------
   correlation.rst  Flow's final timing against sign-off's
   ----------------------------------------------------------------------------

===========================
Correlation with Sign-off
===========================

1 Method
========

Sign-off's extraction is the reference. ``make correlation`` times each level
at SS and FF, in the ``func`` mode at 1,000 ps, twice in one OpenSTA session:
on the flow's final netlist and SPEF, and on the netlist and SPEF that the
level's sign-off run left. It prints the worst setup and hold slack of each
path class, the flip-flops' mean clock arrival and the reference register,
the earliest and latest port registers, the worst path of each interface and
the resistance and capacitance of every net with a non-default rule, with
sign-off's own report beside, and marks each difference over 5 ps. Re-run at
909 ps on sign-off's SPEF, it gave sign-off's figures of release 1.6 within
0.4 ps (top setup -38.1 against -38.5 ps at SS, hold at FF 4.8 ps in both).

The tables of section 2 were made on release 1.6's layouts, which release 1.7
keeps for its partitions and, up to the balance of section 4, for its top
(run N1, ``make correlation`` on the build of 38e6949 at 1,000 ps). The
two gaps that release 1.6 left open, the wide lane crossings and the gather's
hold at FF (runs I2 and I3), were traced on the same files (run N2).

2 Before
========

The differences over 5 ps are listed below, flow less sign-off, in ps.

===========  ======  ==========================================  ======  ========  ======
Level        Corner  Figure                                      Flow    Sign-off  Diff.
===========  ======  ==========================================  ======  ========  ======
Lane         SS      setup, register to register                 122.3   133.2     -10.9
Lane         SS      setup, clock-gate enable                    245.5   258.8     -13.3
Lane         SS      setup, macro pins                           233.0   239.4     -6.4
Lane         SS      hold, clock-gate enable                     264.4   258.9     +5.6
Lane         FF      setup, macro pins                           455.0   443.2     +11.8
Lane         FF      hold, macro pins                            24.3    18.7      +5.6
Front end    SS      setup, clock-gate enable                    249.2   266.0     -16.8
Top          SS      clk mean flip-flop arrival                  400.2   422.8     -22.6
Top          SS      setup, worst (read stream into the views)   64.1    52.9      +11.2
Top          SS      setup, clock-gate enable                    183.8   153.5     +30.2
Top          SS      setup, test inputs                          116.8   80.3      +36.5
Top          SS      setup, register chain inputs                2176.5  2212.6    -36.2
Top          SS      port register against the mean, latest      8.5     16.5      -7.9
Top          FF      clk mean flip-flop arrival                  273.1   294.2     -21.0
Top          FF      hold, register to register                  13.6    4.8       +8.8
Top          FF      hold, macro pins (read stream)              6.5     13.1      -6.6
===========  ======  ==========================================  ======  ========  ======

Every other port, class and arrival of the partitions agreed within 5 ps.
The top had 24 rows over 5 ps at each corner; the table gives the largest of
each kind. The wide-wire nets read as follows (ohm and fF).

==========================  ==============  ========  ========  ========  ========
Net                         Rule            R, flow   R, s-o    C, flow   C, s-o
==========================  ==============  ========  ========  ========  ========
``clkbuf_u_lane0_0_net``    clock_crossing  986.1     3,960.6   56.76     32.30
``clkbuf_u_lane2_0_net``    clock_crossing  952.8     3,922.3   56.27     31.87
==========================  ==============  ========  ========  ========  ========

The partitions' clock nets under their tree's rule (``CTS_NDR_0``) agreed
within 3% in resistance and 10% in capacitance.

3 Causes
========

Every difference over 5 ps was traced to the extraction. The same netlist,
SDC, derates and via resistances were used on both sides, common-path credit
differed by 1.5 ps at most, and the reference register stood within 0.4 ps
of the mean in both.

3.1 Segments and coupling
-------------------------

Sign-off's extractor keeps each routed segment as one resistor and puts all
of its coupling capacitance on the far node. The router's extractor cuts the
same wire into pieces of 18 to 50 ohm with capacitance at every node. Total R
and C agree (``clktrunk_east_run_1_net3322``: 1,404 and 1,412 ohm, 13.17 and
13.23 fF), but the Elmore delay to the next buffer is 9.0 ps in the router's
reading and 11.3 ps in sign-off's, and 16.7 against 27.3 ps on
``clktrunk_east_down_1``. Five stages of the top's east trunk put the top's
flip-flops 21 to 23 ps later in sign-off's reading. With sign-off's coupling
split evenly between each resistor's ends, 70% of that gap went, and the rest
is the capacitance difference of section 3.2. With the router's clock nets
put into sign-off's SPEF, every arrival row and every port row that follows
them (test inputs, read-stream output, output stream) came to within 0.5 ps.
The gather's gated pixel buffers are clocked through the east trunk and
launched through one long south stage. On the traced pair
(``input_data[13]`` into ``buffer_data[1][13]/D``) the capture clock came
29.8 ps later in sign-off's reading and the launch clock 16.0 ps later, so
hold read +47.9 ps in the flow and +29.1 ps in sign-off. Timed in the flow's
timer on sign-off's SPEF, the pair read +28.8 ps and the top's worst hold
+4.77 ps, sign-off's own figure. This is the 14 to 30 ps of runs I2 and I3,
and the ``extraction:coupling`` row of ``signoff/pending``.

3.2 Capacitance
---------------

The router's extraction carries 7 to 8% more wire capacitance at every level
(top 46.6 against 43.5 pF, lane 89.9 against 84.0, front end 35.8 against
33.0), with more of it to ground. The lanes' and front end's setup rows to
clock-gate enables and macros and the top's register-chain rows are data
paths that are 5 to 16 ps slower on the router's parasitics, with every stage
load 4 to 8% higher.

3.3 Wide wires
--------------

Sign-off's extractor reads every wire at the least width. The lane crossings
are drawn at 0.16 um on M7 in both databases, and sign-off gives the whole
289.9 um run as one resistor of 3,626 ohm, 12.51 ohm/um, the rules file's
figure for 0.032 um. The same DEF extracted with the rule removed or at
0.288 um gave the same figures within 0.2% in sign-off's extractor, and 3,947
and 640 ohm in the router's. Sign-off therefore times the branches of lanes 0
and 2 38.8 and 34.1 ps later at their clk pins at SS than the layout draws
them. This is the ``extraction:wide_crossings`` row. A trial top with both
crossings at the least width (run W6) took a buffer ahead of the top's tree,
put the top's flip-flops at 439.2 ps at SS and missed setup by 56.2 ps at
1,000 ps, so the crossings stay wide and timing is checked in both readings
(section 5).

3.4 Reference register in the flow's report
-------------------------------------------

The flow's reports read the constraints before the parasitics, so the
constraints chose the reference register on a tree without wires. At the top
that read hold at FF 5.1 ps better than with the parasitics read first, as
sign-off reads them.

3.5 Not explained
-----------------

On the same SPEF the flow's timer takes an ``AO32x1`` A2 to Y arc at 9.6 ps
where OpenSTA takes 16.5 ps, which makes the flow up to 7 ps more pessimistic
on lane 1's worst gather endpoint. The setting behind it was not found, and
the endpoints that it touches were not counted.

4 Fix
=====

``flow/common/extract.tcl`` has sign-off's OpenROAD extract each routed level
from its DEF with the kit's rules and the kit's via resistances, as sign-off
does. Its SPEF equals sign-off's but for the date line (lane and top of
release 1.6's layouts, compared with ``cmp`` after the third line). The
flow's reports after routing (``make route-timing-LEVEL``) read it, with the
parasitics ahead of the constraints. The top's balance after routing
(``flow/brb_top/route_balance.tcl``) extracts the top the same way before and
after its edits. Flat timing reads sign-off's netlists and parasitics of each
level.

The partitions' views are still written from the router's extraction. Written
from sign-off's, every delay and constraint arc of the views came within 3.0
ps of the present ones (clock tree paths 3.0 ps, setup, hold and
clock-to-output 0.8 ps), and output slews within 7.2 ps. A top built from
those views (run W7) had a different layout, on which the flow's hold repair,
working on placement and global-route estimates, left the gather's pixel
buffers at -12.3 ps at FF in sign-off's parasitics. The views therefore stay
on the router's extraction, and the top keeps release 1.6's layout up to its
balance after routing.

5 After
=======

The flow's own reports after routing of release 1.7 (``make
route-timing-LEVEL``, the router's timer on the extraction of section 4, in
the flow's mode with ``scan_en`` free) are listed below beside sign-off's
figures of the same build (runs R17, F16 and T28), in ps.

=========  ============  ======  ========  ======  ========  ======
Level      Check         Flow    Sign-off  Diff.   Corner
=========  ============  ======  ========  ======  ========  ======
Lane       setup         +32.5   +48.3     -15.8   SS
Lane       hold          +7.9    +7.8      +0.1    FF
Front end  setup         +20.1   +32.1     -12.0   SS
Front end  hold          +4.5    +3.8      +0.7    FF
Top        setup         +66.4   +65.2     +1.2    SS
Top        hold          +41.7   +40.7     +1.0    SS
Top        setup         +177.5  +177.5    +0.0    FF
Top        hold          +4.8    +4.8      +0.0    FF
=========  ============  ======  ========  ======  ========  ======

At the top every figure agrees within 1.2 ps, where release 1.6's report on
the router's extraction had read hold at FF as +11.6 ps against sign-off's
+4.8 ps and the mean arrival 21 to 23 ps earlier.
The partitions' setup rows are outside 5 ps. Both worst paths run from a
port register to an output port, whose required time counts from the
constraints' reference pin: the router's timer takes the capture clock of
the lane's path at that pin as 196.3 ps, the early arrival with the derate,
and reads +32.5 ps, while OpenSTA on the same constraints read +56.8 ps for
this class on the router's own parasitics (run N1) and sign-off +55.9 ps.
The cause inside the router's timer was not traced. Its hold figures agree
with sign-off's.

With the flow's SPEF replaced by the extraction of section 4, ``make
correlation`` on the release build (run N3) found no difference over 5 ps
at any level or corner, and the wide crossings read 3,960.6 ohm on both
sides, since the two SPEFs are the same file but for the date line. The
command was ``make correlation CORRELATION_FLOW_SPEF=...6_final_rcx.spef``
in the release's checkout after ``make route-timing-brb_lane
route-timing-brb_frontend``.
