..
   ----------------------------------------------------------------------------
   budgets.rst  Credit loops, wire and port budgets, outline
   ----------------------------------------------------------------------------

=====================================
Incarnadine-BRB Budgets and Outline
=====================================

1 Design
========

The front end feeds each lane over a dispatch bus, and each lane drains into
the gather at the east edge over a return bus. Both buses join two hardened
partitions, or a partition and the top level, with a register at each port
and a single cycle of repeated wire between them. Each bus runs inside a
credit loop whose depth sets the size of the buffer at its far end. The loops,
the delay of the longest hops, the port budgets of the partitions and the
outline of the die all follow from these buses and are derived below for the
core clock of release 1.7, 1,000 ps (1.0 GHz). The layouts are built at 909 ps
(1.1 GHz), as the specification gives, and where that period's figure differs
it is given beside.

Figures marked as measured come from ``scripts/fo4.tcl``, which runs in
OpenSTA on the kit's slow-corner Liberty (SS, 0.63 V, 100 C):

::

   sta -no_init -no_splash -exit scripts/fo4.tcl

2 Credit Loops
==============

2.1 Dispatch Loop
-----------------

A lane stream sends a pixel only when it holds a credit for its lane. The
registers that a credit passes from the cycle in which it is spent to the
cycle in which it can be spent again are listed below. Each row names the
register that is loaded at the end of that cycle.

=====  ==============================================================  =========
Cycle  Register loaded                                                 Partition
=====  ==============================================================  =========
0      Dispatch register, with the credit counter decremented          front end
1      Lane input register, at the end of the hop                      lane
2      Input buffer entry                                              lane
3      First land register, as the entry is popped                     lane
4      Credit register that drives ``in_credit``                       lane
5      Credit register behind ``dispatch_credit``, after the hop       front end
6      Dispatch register, paid by the returned credit                  front end
=====  ==============================================================  =========

A credit spent in cycle 0 pays for another pixel in cycle 6, so the loop is 6
cycles long. This holds if the send decision adds the credit register's pulse
to the counter in the same cycle. A counter that first takes the pulse into
its own register adds a cycle. A credit register loaded in the same cycle as
the pop saves one, so the loop can be 5 to 7 cycles, depending on the RTL.

2.2 Return Loop
---------------

The return loop from a lane to the gather has the same shape, as listed
below.

=====  ==============================================================  =========
Cycle  Register loaded                                                 Partition
=====  ==============================================================  =========
0      Lane output register, with the credit counter decremented       lane
1      Gather input register, at the end of the hop                    top
2      Gather buffer entry                                             top
3      Assembly register, which takes the entry                        top
4      Credit register that drives ``out_credit``                      top
5      Credit register behind ``out_credit``, after the hop            lane
6      Lane output register, paid by the returned credit               lane
=====  ==============================================================  =========

The same rules on the counter and the credit register apply. The assembly
register takes one pixel a clock and returns a credit for each pixel that it
takes. A buffer that returned its credits only when a whole beat left would
release four credits at once, three cycles late, and would hold the lane to 8
pixels in 9 cycles.

2.3 Buffer Depth
----------------

With *K* credits and a loop of *L* cycles a sender can send at most *K*
pixels in any *L* cycles, so it reaches min(1, *K* / *L*) pixels a clock. The
rates for loops of 6 and 7 cycles are listed below.

==========  ==========================================  =========  ==============
Loop        Registers                                   8 entries  Fewest entries
                                                                   for full rate
==========  ==========================================  =========  ==============
6 cycles    As in 2.1 and 2.2                           1.00       6
7 cycles    One more, such as a station on one hop or   1.00       7
            a registered credit counter
==========  ==========================================  =========  ==============

Eight entries keep one pixel a clock in both loops and leave two entries
spare. One more register anywhere in a loop makes it 7 cycles, which is the
most that the requirements allow, and eight entries still keep full rate.
The spare entries therefore let a hop that misses timing take one pipeline
station without a change to the buffers. A second station would exceed the
7-cycle bound.

3 Repeated Wires
================

3.1 Gate Delay
--------------

The FO4 delay was measured on a chain of INVx1 stages, each driving the next
stage and three more INVx1 inputs. The third stage is measured, so its input
slew is that of an FO4 stage. FO0 is the delay of an INVx1 with the same input
slew and no load, and tau and p fit the delay model d = tau (h + p) to the two.
The script printed the following.

::

   FO4 of INVx1 into four INVx1 at SS, 0.63 V, 100 C (ps)
   Vt         rise     fall      FO4      FO0      tau        p
   RVT       29.82    28.65    29.23    12.29     4.24     2.90
   LVT       23.33    21.04    22.18     7.77     3.60     2.16
   SLVT      19.55    16.81    18.18     5.63     3.14     1.80
   INVx1 RVT input capacitance 0.579 fF

Repeaters are RVT, so the FO4 delay used below is 29.2 ps. This confirms the
figure of about 29 ps in the architecture plan (section 6).

3.2 Wire Resistance and Capacitance
-----------------------------------

The resistance and capacitance of the routing layers are taken from the layer
RC settings of the ASAP7 platform in OpenROAD-flow-scripts, which the platform
fitted to extracted designs. The technology LEF gives no resistance
for these layers. The figures used are listed below, with the pitch from the
technology LEF.

=====  ==========  =====  ========  ========  ============
Layer  Direction   Pitch  R         C         Rw Cw
                   (nm)   (ohm/um)  (fF/um)   (fs/um\ :sup:`2`)
=====  ==========  =====  ========  ========  ============
M4     horizontal  48     20.3      0.189     3.85
M5     vertical    48     19.3      0.172     3.31
M6     horizontal  64     11.9      0.176     2.09
M7     vertical    64     12.5      0.147     1.84
=====  ==========  =====  ========  ========  ============

3.3 Repeater Spacing and Delay
------------------------------

The lecture 'Repeater Design and Energy-Delay-Product' (Design and Analysis of
VLSI Subsystems, lecture 60) gives the repeater spacing and the delay per unit
length for minimum delay (slides at 06:17 and 02:47).

    l / N = sqrt(2 RC (1 + p_inv) / (Rw Cw))

    t_pd / l = sqrt(Rw Cw RC) (2 + sqrt(2 (1 + p_inv)))

The repeater width is w = sqrt(R Cw / (Rw C)) in units of the unit inverter.
For the minimum energy-delay product the spacing grows by a factor of 1.7 and
the width shrinks to 0.6 of its value, for 14% more delay per unit length
(slides at 14:07, 21:37 and 24:23). The lecture's convention is kept:
RC = FO4 / 5 = 5.85 ps, p_inv = 0.5, and C is the input capacitance of INVx1,
so R = 10.1 kohm.

To check the formula, the script builds a 480 um line of the kit inverter
nearest to the lecture's width, split into whole segments no longer than the
lecture's spacing. Each segment is annotated as ten RC sections and timed with
OpenSTA's arnoldi delay calculator. The span is the slower of a rising and a
falling input, and the delay is their mean over 480 um. The lecture's figures
and the measured ones are listed below.

=====  ======  =======  =======  =======  ========  =======  =====  =======
Layer  Target  Lecture  Lecture  Lecture  Cell      Spacing  Span   Delay
               spacing  width    delay              (um)     (ps)   (ps/um)
               (um)              (ps/um)
=====  ======  =======  =======  =======  ========  =======  =====  =======
M4     delay   67.5     12.8     0.560    INVx13    60.0     305    0.636
M4     energy  114.8    7.7      0.638    INVx8     96.0     349    0.724
M5     delay   72.8     12.5     0.519    INVx13    68.6     283    0.588
M5     energy  123.7    7.5      0.592    INVx8     120.0    328    0.683
M6     delay   91.6     16.1     0.412    INVx13    80.0     229    0.477
M6     energy  155.8    9.7      0.470    INVx11    120.0    250    0.516
M7     delay   97.6     14.3     0.387    INVx13    96.0     217    0.450
M7     energy  165.9    8.6      0.442    INVx8     160.0    252    0.520
M4     delay                              BUFx12f   60.0     359    0.736
M6     delay                              BUFx12f   80.0     276    0.569
=====  ======  =======  =======  =======  ========  =======  =====  =======

The architecture plan's repeater every 60 to 85 um and 0.4 to 0.6 ps/um
(section 6) agree with the lecture's figures on M4 and M6 (67 to 92 um, 0.41 to
0.56 ps/um). The kit's inverters measure 13 to 16% slower than the formula,
mostly because p of the kit's INVx1 is 2.9 and not 0.5. With tau and p fitted
as in 3.1, the formula gives 0.61 ps/um on M4 and 0.45 ps/um on M6, within 6%
of the measurement. On M6 the lecture asks for 16 times the unit inverter, and
INVx13 is the largest inverter in the kit.

Buffers, which timing repair inserts, cost 16 to 19% more than inverters at
the same spacing. The energy-delay spacing needs 33 to 43% fewer repeaters for
8 to 16% more delay. OpenSTA's default delay calculator, tried outside the
script, read 4 to 10% less than the arnoldi figures.

3.4 Longest Hops
----------------

The longest hops are the dispatch to lane 3 (about 450 um) and the return from
lane 0 (about 480 um). They are costed below against the hop budget of section
4.1 with the measured delay per micron, the 5% late derate, and an allowance of
25 ps for variation on the part of the clock tree that the two ends do not
share (5% early and 5% late on an assumed 250 ps).

==================  ======  =================  =====  =======  =====  ======  ======
Hop                 Length  Layer and          Delay  Derated  Clock  Budget  Margin
                    (um)    repeater           (ps)   (ps)     (ps)   (ps)    (ps)
==================  ======  =================  =====  =======  =====  ======  ======
Dispatch to lane 3  450     M4, INVx13         286    300      25     670     345
Return from lane 0  480     M4, INVx13         305    321      25     670     324
Return from lane 0  480     M4, BUFx12f        359    377      25     670     268
Return from lane 0  480     M6, INVx13         229    240      25     670     405
==================  ======  =================  =====  =======  =====  ======  ======

The longest hop takes about a third of the cycle, close to the architecture
plan's estimate of 300 ps, and leaves more than 260 ps in every case at 1,000
ps (more than 170 ps at 909 ps). No hop needs a pipeline station, so
neither credit loop grows.

4 Partition Port Budgets
========================

4.1 Split of the Cycle
----------------------

Every partition port is registered inside its partition, within about 20 um
of the port. A path between two partitions is then a launch side inside the
sender, a hop at the top level and a capture side inside the receiver. Each
side keeps at most 150 ps, counted from the mean clock arrival at its
partition's registers with the 5% derate applied. The capture side includes
the setup time. The hop gets the rest of the cycle after the setup
uncertainty, as listed below.

=====================================  ==========
Part of the cycle                      Time (ps)
=====================================  ==========
Clock period                           1,000
Setup uncertainty                      30
Launch side, in the sending partition  150
Capture side, in the receiving one     150
Hop at the top level                   670
=====================================  ==========

A partition's constraints give its side as an external delay of 1,000 - 150 -
30 = 820 ps on each input and output, counted from the mean clock arrival (729
ps at 909 ps, where the hop gets 579 ps). Its own sign-off run applies the same
30 ps uncertainty, so the side is left exactly 150 ps. Flat timing then checks
every port path against the same split.

4.2 Port Sides
--------------

The script also times both sides with a scan flip-flop (SDFHx1) 20 um of M4
from its port. On the launch side a BUFx4 beside the flop drives the wire and
the input of an INVx13 hop repeater. On the capture side a BUFx4 at the port
takes the 64 ps slew that the script measured at the end of the M4 hop. Both
are timed from an ideal clock, which stands for the mean arrival, and printed
as follows.

::

   Port sides, SDFHx1 with BUFx4 and 20.0 um of M4 at SS (ps)
   flop       launch    capture
   RVT         130.0      100.3
   LVT          95.9       75.0

Sign-off allows a port register's clock to arrive up to 30 ps from the mean.
With the derate and that spread, the RVT launch side reaches 130 x 1.05 + 30 =
167 ps, which is over its 150 ps. The LVT launch side reaches 131 ps and the
RVT capture side 135 ps. Port output registers are therefore LVT, with a
buffer beside the flop, and port input registers can be RVT. An earlier form
of the script, with the buffer at the port instead of beside the flop,
measured 172 ps for the RVT launch side before the derate.

4.3 Budgets by Port Group
-------------------------

The external delays in the partitions' constraints for the ``func`` mode are
listed below. They are maximum delays from the mean clock arrival.

==========  =================  ===================================================  ===  ==========
Partition   Group              Ports                                                Dir  Delay (ps)
==========  =================  ===================================================  ===  ==========
Lane        dispatch           ``in_valid``, ``in_data``                            in   820
Lane        dispatch credit    ``in_credit``                                        out  820
Lane        return             ``out_valid``, ``out_data``, ``out_last``            out  820
Lane        return credit      ``out_credit``                                       in   820
Lane        configuration      ``cfg_fill_color``                                   in   820
Lane        status             ``status_busy``                                      out  820
Lane        reset              ``rst_n``                                            in   820
Front end   read stream        ``s_axis_tvalid``, ``s_axis_tdata``,                 in   698.9
                               ``s_axis_tdest``, ``s_axis_tlast``
Front end   read stream ready  ``s_axis_tready``                                    out  698.9
Front end   dispatch           ``dispatch_valid``, ``dispatch_data``                out  820
Front end   dispatch credit    ``dispatch_credit``                                  in   820
Front end   configuration      ``cfg_focus``, ``cfg_weight_gain``,                  in   820
                               ``cfg_radius_gain``, ``cfg_radius_max``
Front end   status             ``status_frame_error``                               out  820
Front end   reset              ``rst_n``                                            in   820
==========  =================  ===================================================  ===  ==========

The agent's 650 ps at the chip's pins count in ps and do not follow the
period. The window that remains after them and the setup uncertainty is split
between the top's port buffer and 6 um west channel and the front end in the
ratio that the layouts are built to, 35 to 194 ps of the 229 ps at 909 ps. At
1,000 ps the window is 320 ps, the top keeps 48.9 ps and the front end sees
698.9 ps outside and keeps 271.1 ps inside. The top's part took 38.0 ps at SS
in the flat timing of release 1.6's layouts (3.0 ps over the 35 ps of that
release), so it had 10.9 ps to spare at 1,000 ps, while the front end gives
up nothing that its layout, closed at 194 ps, needs. From release 1.8 each
read-stream input also takes one SLVT hold buffer at the top, for hold at FF
in flat timing on both extractions. Release 1.9 gives 85 of the stream's
188 port buffers SLVT and places the front end later at SS for the stream, and
the stream reaches the front end 12.8 ps before its budget at SS in flat
timing (run L32). The top's input buffer
took 22.9 ps at SS in the flat timing of run G1, and the front end needs its
part for the hold delay of its receive flip-flops at FF, which costs about 1.8
times as much at SS in SLVT buffers. The configuration and reset ports are ordinary one-cycle
paths with the same budget as the buses, and need no timing exception. The
test ports are split between the levels as section 4.5 gives. ``test_mode`` is
held by case analysis in every mode.

4.4 Hold
--------

Every input that comes from another partition has a minimum external delay of
50 ps, and every output to another partition one of 30 ps. The read stream
and the test ports have 0. With 5% derates on both sides, the clock of a port
register and the mean arrival that the budget counts from are up to about 40
ps apart at FF in the lane (200 ps of insertion delay), and a partition that
covered this with delay cells would lose more than twice as much at SS out of
its 150 ps. A sender's output may therefore change 30 ps before its mean
arrival, and a receiver takes an input from 50 ps after its own, so the top
delivers each hop at least 80 ps after the sender's mean arrival at FF, plus
any difference between the two partitions' mean arrivals. The sender's clock-to-output and the
repeaters of a long hop give most of it, and short hops, such as the dispatch
to lane 0 (about 35 um), take delay cells at the top, where the hop has several
hundred picoseconds of setup slack to spare. Flat timing at FF checks the
whole hop.

4.5 Test Ports
--------------

The chains carry data only in the ``shift`` mode, at the 10 ns test clock with
``scan_en`` high, so that every scan flip-flop takes its scan input and every
clock gate is open. In the ``capture`` mode (10 ns, ``scan_en`` low) and the
``func`` mode (1,000 ps, ``scan_en`` low) every flip-flop takes its functional
input, so ``scan_in`` is read by no flip-flop and ``scan_out`` shows the last
flip-flop of its chain to nobody. The paths still exist in those modes, and
they keep the same budgets, so that no port path is untimed in any mode.

A chain port is shared between three parts in every mode, as the table below
gives in percent of the mode's period. The tester's 40% is the input and
output delay at the chip's pins. The top's 35% covers its wires from the test
pins on the south edge over a mirrored lane to its scan pins on the north
edge, about 300 um, which took 313.6 ps at SS in the ``func`` mode to lane 3
(run G1), 31.4% of 1,000 ps and 34.5% of 909 ps. It also covers the hold
delay on these inputs, which the top holds to the hops' minimum of section
4.4, because flat
timing at FF found a scan input 0.1 ps short of hold inside lane 2 with the
partition's own 0 ps. The partition keeps the last 25% for its input buffer
and hold buffers before the chain's first flip-flop, or for the path from the
chain's last flip-flop to its output. ``scan_en`` is held by case analysis in
every mode, and keeps the tester's 40% at both levels.

=================  =========  ==========  ============  ====================
Port               Tester     Top wires   Partition     Partition's budget
=================  =========  ==========  ============  ====================
``scan_in``        40%        35%         25%           input, 75%
``scan_out``       40%        35%         25%           output, 75%
=================  =========  ==========  ============  ====================

Release 1.5 split the same ports 40%, 30% and 30%. At 1,000 ps the top's
wires would fit in 30% (300 ps) only without their hold delay, and at the
layouts' 909 ps not at all (272.7 ps), so the split stays at 35% for the top
and 25% (250 ps) for the partition. Inputs change no earlier than the mean clock
arrival (0 ps), because the tester holds its pins only to its own clock.

5 Outline
=========

5.1 Method
----------

Each partition's core area is its synthesized standard-cell area plus its
macro area, divided by the starting utilization of 0.52. Halos, keep-outs and
the area that scan, the clock tree and repair add come out of the other 48%.
The die is a 2:1 rectangle with the partitions in one row between a north and
a south channel of 12 um. A west channel of 6 um holds the read-stream port
buffers, an east channel of 12 um holds the gather, and neighbouring
partitions are 2 um apart. All five partitions have the same height *h*.

The outline was set at RTL freeze from the synthesis of the frozen RTL (run
S3 of the run records), and every partition flow and the top take it from
there. The plan's first estimate, from the cell estimates and an assumed cell
mix, was a die of 582 x 291 um.

5.2 Partition Areas
-------------------

The synthesized cell areas below are taken before the swap to scan
flip-flops. The swap, the clock tree and repair come out of the other 48%.
The macro areas are the outlines of ``fakeram_256x128`` (16.72 x 84.00 um) and
``fakeregfile_128x64`` (8.36 x 33.60 um), a little larger than the areas that
their Liberty views give to synthesis. Areas are in um\ :sup:`2`.

=============  ======  ==========  ==========================  ==========  ============
Level          Cells   Cell area   Macros                      Macro area  Area at 52%
=============  ======  ==========  ==========================  ==========  ============
Lane (each)    34,520  5,004       11 x ``fakeram_256x128``    15,449      39,334
Front end      17,084  2,950       4 x ``fakeregfile_128x64``  1,124       7,833
Top logic      9,284   1,562       none                        0           3,005
=============  ======  ==========  ==========================  ==========  ============

5.3 Die
-------

Each partition has a margin of 0.54 um round its core. With *A* the sum of the
front end's and the four lanes' core areas (165,168 um\ :sup:`2`), a core
height *h*, the fixed widths of 26 um and the five margins, the width is
W = 31.4 + *A* / *h* and the height H = *h* + 25.08. Setting W = 2 H gives
2 *h*\ :sup:`2` + 18.76 *h* - *A* = 0, so *h* = 282.7 um. The partition height
is then rounded up to 285.12 um, a multiple of 2.16 um, so that the pins of
the mirrored lanes fall on the top's M4 and M5 tracks. Core widths are whole
placement sites (0.054 um), and partitions start on the 0.432 um grid of the
top's M5 tracks. The outline that follows is listed below.

==============  ==================  ==========  ==========  ===========
Region          x (um)              Width (um)  Height      Utilization
==============  ==================  ==========  ==========  ===========
Die             0 to 613.440        613.440     306.720     \-
West channel    0 to 6.048          6.048       285.120     \-
Front end       6.048 to 34.722     28.674      285.120     52.0%
Lane 0          37.152 to 176.742   139.590     285.120     52.0%
Lane 1          179.280 to 318.870  139.590     285.120     52.0%
Lane 2          321.408 to 460.998  139.590     285.120     52.0%
Lane 3          463.536 to 603.126  139.590     285.120     52.0%
East channel    603.126 to 613.440  10.314      285.120     \-
South channel   0 to 613.440        613.440     10.800      \-
North channel   0 to 613.440        613.440     10.800      \-
==============  ==================  ==========  ==========  ===========

The utilization is the synthesized cell area and the macro outlines over the
core area (lane core 138.51 x 284.04 um, front end 27.594 x 284.04 um). The
gaps between the partitions are 2.430 to 2.538 um. Every channel is at most
12 um wide, and the die is 2:1.

Three ``fakeram_256x128`` in a column (256.3 um with their gaps) fit the
lane's core height with 27 um to spare. Four macro columns (66.9 um) leave two
logic channels of 35.8 um. The four regfiles of the front end, stacked (134.4
um), fit along its east side. The top logic needs 3,005 um\ :sup:`2` at 52%,
against about 17,900 um\ :sup:`2` of channels.

A 10.8 um channel has 225 M4 and 168 M6 tracks. The north channel carries the
dispatch (62 wires) and return (33 wires) buses of lanes 1 and 3, one
fill-color bus of 30 wires shared by both, and their reset and status wires,
about 230 wires against 393 tracks. The south channel carries the same for
lanes 0 and 2, and the scan wires.
