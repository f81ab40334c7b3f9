..
   ----------------------------------------------------------------------------
   integration.rst  The block as seen by chip integration
   ----------------------------------------------------------------------------

=====================================
Incarnadine-BRB Integration Notes
=====================================

1 Design
========

Incarnadine-BRB is delivered as one hard block, ``brb_top``, built on ASAP7
for a 1.0 GHz core clock (1,000 ps). Setup is closed at the kit's slow corner
(SS, 0.63 V, 100 C) and hold at its fast corner (FF, 0.77 V, 0 C), with 5%
derates, 30 ps of setup and 8 ps of hold uncertainty. Power and static IR
drop are analysed at the typical corner (TT, 0.70 V, 25 C). The block holds
two hardened partitions, the front end and four copies of the lane, with 48
SRAM macros between them, and top-level logic in the channels. The chip sees
only the ports of ``brb_top``.

These notes describe release 1.9, the 1.0 GHz grade on release 1.8's RTL
with two faults at the ports mended (Specification, section 13). Sign-off,
the views, the hand-off constraints, the power figures and the testbench take
``clk`` at 1,000 ps, while every level is laid out at 909 ps as an
implementation margin (Specification, section 14). The lane's and the front
end's layouts are those of release 1.8, and the top is laid out anew, so its
clock reaches the block's registers earlier than in releases 1.7 and 1.8
(section 3.2). The ports, the outlines, the pins and pin order of every
level, the lane's pin map and the floorplan are those of release 1.6. Chip
integration takes the following anew from release 1.9:

- the top's GDS, netlist and parasitics,
- the top's LEF abstract and Liberty views at each corner, written from its
  final layout with the constraints at 1,000 ps,
- the reference arrivals of ``clk`` and ``reg_clk`` at SS and FF (sections
  3.2 and 11.4), which set the clocks of the chip's registers that face the
  block.

The partitions' files, the constraints of every level at 1,000 ps in each
sign-off mode (section 11.1) and the scan chains' lengths and inversions
(section 8.2) are those of release 1.8. The pins, the outlines and the port
delays in ps are unchanged, so the chip's floorplan and its budgets at the
block's ports stay as they were.

Release 1.9 is the build of commit e3314b7 (runs R19, F18, T30, L32 to L34
and M20). Releases 1.5 (commit 1010077), 1.6 (commit 38e6949), 1.7
(commit 3b0b90a) and 1.8 (commit f6be87c) are rebuilt from their own
commits. At 1,000 ps sign-off gives setup at SS and hold at FF of +48.3 and +7.8 ps in
the lane (run R19), +36.4 and +5.2 ps in the front end (run F18) and +67.5 and +5.6 ps at the top
(run T30). Flat timing of the whole unit gives +76.7 and +5.6 ps (run L32). The
verdicts of sign-off are SIGNOFF OPEN (mutants) for the lane, SIGNOFF PASS
for the front end and SIGNOFF OPEN (levels) for the top. The lane's mutant
check stays open with 25 of 30 mutants caught against 26, as in releases 1.5
to 1.8. The 1.1 GHz grade, which release 1.6 sought, is not reached
(section 3.1).

2 Outline, Pins and Layers
==========================

2.1 Outline
-----------

The die is a 2:1 rectangle of 613.44 x 306.72 um, set at RTL freeze (Budgets
and Outline, section 5.3). The front end stands behind a west channel of
6.048 um and the four lanes east of it, between a north and a south channel
of 10.8 um, and the gather fills an east channel of 10.314 um.

2.2 Pins
--------

The signal pins are listed below by edge, with their layer and their span
along the edge in the routed top (run T23). Each pin is a rectangle of 0.024 x
0.288 um on the die edge, with its long side across the edge, on a track of
its layer with a free track on either side.

=====  =====  ============================================  ====  ==================
Edge   Layer  Ports                                         Pins  Span (um)
=====  =====  ============================================  ====  ==================
West   M4     Read stream, ``s_axis_*``                     197   y 17.2 to 301.0
East   M4     Output stream, ``m_axis_*``                   133   y 13.1 to 293.7
North  M5     ``clk``, ``rst_n``                            2     x 306.7 and 307.7
North  M5     Register port, ``reg_*``                      77    x 207.3 to 296.1
South  M5     ``scan_in``, ``scan_out``                     48    x 7.0 to 608.5
South  M5     ``test_mode``, ``scan_en``                    2     x 305.7 and 307.7
=====  =====  ============================================  ====  ==================

Each read-stream bit stands straight across the west channel from the front
end's pin of the same name, and the unused bits 191 to 184 lie above the
others. The handshake of the output stream and ``m_axis_tid`` are in the middle
of the east edge (y 149.1 to 157.6 um). Each chain pin of a partition faces
that partition's chain pin, and the four chains of the top level start and end
at the south-east corner (x 594.4 to 608.5 um).

``VDD`` and ``VSS`` have pins on the M8 straps at the west and east edges. The
block is meant to be fed from supply bumps over its whole area, as section 9
gives.

2.3 Layers
----------

The partitions route on M1 to M6. The top level routes its signals on M2 to
M7, horizontally only in the channels and from north to south on M7 across the
partitions. Its power grid has vertical M7 straps, a VDD and VSS pair every
10.24 um, and a mesh of M8 and M9 straps 2.0 um wide, one of each rail every
12.5 um. M8 and M9 carry no signals and cover the whole outline, so the chip
can route no signal across the block.

3 Clocks and Insertion Delay
============================

3.1 Clocks
----------

The block's clocks are listed below. Both run at 10 ns in the test modes of
section 8.

===========  ===========================  ==========  ==================================
Clock        ``func`` mode                Test modes  Registers
===========  ===========================  ==========  ==================================
``clk``      1.0 GHz (1,000 ps)           100 MHz     Everything but the register bridge
``reg_clk``  200 MHz, asynchronous to     100 MHz     Register bridge
             ``clk``
===========  ===========================  ==========  ==================================

Every level is laid out with ``clk`` at 909 ps, and every view and constraint
that is handed off is timed at 1,000 ps. The shorter period of the layouts is
a margin of the implementation and not a grade, so the chip must not clock
the block faster than 1,000 ps.

The 1.1 GHz grade (909 ps) is not reached. The misses at 909 ps are on the
read stream's inputs into the front end's receive flip-flops, with one scan
input of lane 3 in release 1.8, and hold at FF is met in each run. The
figures at 909 ps are listed below, setup at SS.

=============================================  =========  =========  ===
Timing at 909 ps                               Setup, SS  Failing    Run
                                               (ps)       endpoints
=============================================  =========  =========  ===
Release 1.6, sign-off of the top               -38.5      188        T25
Release 1.6, flat                              -16.2      116        L19
Release 1.7's layouts, flat                    -16.8      132        L27
Release 1.8's layouts, flat                    -25.5      319        L30
Release 1.9's layouts, flat                    -14.3      58         L33
=============================================  =========  =========  ===

In run L33 the read stream also reaches the front end up to 1.1 ps after its
685 ps budget at SS (20 of 188 pins), and hold at FF is met by 5.6 ps.
From release 1.8 the read stream takes one hold buffer an input, which costs
setup at 909 ps, because flat timing at FF on both extractions asks for it.
Release 1.9 places the front end later at SS for the stream and gives the
port buffers with hold to spare SLVT, which puts the figure at 909 ps above
release 1.7's.

The limit lies in the interface. The agent takes 650 ps of the cycle, the
minimum input delay is 0 ps, and the 5% derates apply to about 400 ps of
clock path at each end that the reference register and the receive
flip-flops do not share. For the worst receive inputs the window between
setup at SS and hold at FF is then below zero (-10.2 ps for
``s_axis_tdata[56]`` in run I1), so no placement of the hold delay meets
both checks. The 1.1 GHz grade therefore needs a change outside the block:
a shorter read-stream delay at the chip's pins, or a minimum delay on the
read stream that chip integration guarantees, so that less hold delay is
needed at the receive flip-flops. Either change needs the read stream to be
closed again at 909 ps.

3.2 Insertion Delay
-------------------

The clock trees start at the ``clk`` and ``reg_clk`` pins. The core tree
balances the registers of the top level and of the partitions to a common
mean arrival, within the spread of section 3.3, and the port budgets of
section 5 count from that arrival, not from the pin. The chip must therefore
clock the registers of the read agent and of the compositor that face the
block one insertion delay after the block's ``clk`` pin, and the
register-port host one insertion delay after the ``reg_clk`` pin.

The top holds each partition's branch back with buffers beside the
partition's pin. The balance reads the two wide lane crossings at the least
width, as sign-off's extraction does. The branches of lanes 0 and 2 start on
the ``clk`` port's net, so that no buffer goes between the port and the top's
own tree, and a stage on the routed top balances the branches again on
sign-off's extraction. Flat timing on sign-off's parasitics puts every
partition within one buffer (19.2 ps at SS, 12.6 ps at FF) of the top's mean,
from 12.8 ps before it to 2.1 ps after it at SS and from 8.5 ps before it to 8.4 ps after it at FF (run L32, against the top's mean
in run T30).

The arrivals after each pin are listed below. The reference is the arrival
that the block's constraints take as the clock of every port delay, that of
the register nearest the mean as sign-off's timer computes it with sign-off's
extraction, at the midpoint of its early and late arrival. The figures of
releases 1.7 and 1.8 are given for comparison.

================================================  =============  =============  ===
Arrival after the pin (ps)                        SS             FF             Run
================================================  =============  =============  ===
``clk`` reference                                 413.9          286.0          T30
``clk``, mean of the top's flip-flops             413.9          286.0          T30
``clk``, means of the partitions' flip-flops      401.1 to       277.5 to       L32
                                                  416.0          294.4
``reg_clk`` reference                             55.1           36.3           T30
``clk`` reference, release 1.8                    448.8          312.1          T29
``reg_clk`` reference, release 1.8                55.8           36.7           T29
``clk`` reference, release 1.7                    422.8          294.2          T28
``reg_clk`` reference, release 1.7                55.3           30.4           T28
================================================  =============  =============  ===

Against release 1.8 the ``clk`` reference arrives 34.9 ps earlier at SS
and 26.1 ps earlier at FF, and against release 1.7 8.9 ps and
8.2 ps earlier. The chip must move the clocks of its registers that
face the block by as much. The ``reg_clk`` reference lies 0.7 ps earlier at SS and 0.4 ps earlier at FF than release 1.8's, and, as in release 1.8, 5.9 ps later at FF than release 1.7's, whose cause was not traced.

3.3 Skew
--------

The port budgets assume that the block's port registers are clocked within 30
ps of the reference (Budgets and Outline, section 4.2), and sign-off bounds
them to 5% of the period, 50 ps on ``clk`` at 1,000 ps and 250 ps on
``reg_clk``. In run T30 they lie within 25.6 ps of the mean arrival of the
top's flip-flops, which the reference matches, the worst over the clocks and
corners being the last-beat flip-flop of lane 3's gather at SS (release 1.7:
28.6 ps, run T28; release 1.8: 25.0 ps, run T29).

In flat timing the partitions' flip-flops lie on average from 12.8 ps before
to 2.1 ps after the top's mean at SS, the front end being the latest, and
from 8.5 ps before to 8.4 ps after it at FF, lane 0 being the latest (run
L32, against the top's mean in run T30).

The budgets assume no skew between the reference and the chip's clock at the
agent's and the compositor's registers. Any such skew comes out of the chip's
part of each budget, since the block's part already holds the 30 ps of setup
and 8 ps of hold uncertainty.

4 Resets
========

4.1 Ports
---------

The two resets are listed below. Their effects are defined in the Interface
Description, sections 4.1 to 4.5.

=============  ===============  ============  =========================================
Reset          Port             Assertion     Release
=============  ===============  ============  =========================================
Core           ``rst_n``        asynchronous  synchronous to ``clk``, two stages, then
                                              one register stage to each partition
Register port  ``reg_rst_n``    asynchronous  synchronous to ``reg_clk``, two stages
=============  ===============  ============  =========================================

The reset inputs are bounded to one core period, 1.0 ns, from the pin and
have no hold relation to either clock, so the chip may drive them from any
clock or none. The core reset also reaches the register bridge in the
``reg_clk`` domain through a synchronizer of its own.

4.2 Each Reset Alone
--------------------

What each reset does on its own is listed below.

=====================  ==================================================================
Reset                  Effect
=====================  ==================================================================
Core reset alone       Drops every tile in flight in the front end, the lanes and the
                       gather. Pulls ``s_axis_tready`` and ``m_axis_tvalid`` to 0 at
                       once, without a clock, and discards an output beat that was
                       offered but not taken. Returns the registers of the register
                       map to their reset values. Holds ``reg_ack`` at 0, and completes
                       a pending register access after it ends (Interface
                       Description, section 4.3).
Register-port reset    Clears the handshake, with ``reg_ack`` and ``reg_rdata`` at 0
alone                  while it lasts. Keeps the configuration and status registers and
                       does not disturb the streams. An access that was requested but
                       not acknowledged may or may not have been made, so the host
                       repeats it.
Both                   Nothing of a pending access survives, and the first access after
                       both is made normally.
=====================  ==================================================================

4.3 Order and Pulse Width
-------------------------

Both clocks must run while either reset is asserted, because every flip-flop
but those of the synchronizers resets synchronously. At other times
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both 0. At
power-up both resets are asserted, and they may be released in either order.
``s_axis_tready`` rises within 16 ``clk`` cycles after ``rst_n`` rises. Each
reset may also be asserted alone in operation.

The chip must hold ``rst_n`` low for at least 20 ``clk`` cycles and at least
4 ``reg_clk`` cycles, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.
These are the widths that the testbench applies, and no shorter pulse has been
verified. The register bridge's flip-flops take either reset's assertion
two ``reg_clk`` edges late, through a two-flop synchronizer, which the four
``reg_clk`` cycles cover. With ``test_mode`` at 1 the reset synchronizers
are bypassed, and the reset ports reach the flip-flops' synchronous resets
directly.

5 Port Budgets
==============

5.1 Budgets
-----------

The port budgets of the ``func`` mode are listed below. Each is an external
delay in the block's constraints, counted from the reference arrival of the
port's clock (section 3.2). A maximum input delay is the time that the chip
may take from that edge to the pin, and a maximum output delay the time that
the chip needs from the pin to its capturing edge. The minimum delays are 0,
so inputs may change from the reference edge on, and the block's outputs
change no earlier. The last column is what the block keeps inside after the
setup uncertainty at 1,000 ps. The port delays in ps are those of releases
1.5 and 1.6, and the test ports keep 40% of the period.

=============  =====================================  ===========  ======  ======  =======
Interface      Ports                                  Clock        Input   Output  Block
=============  =====================================  ===========  ======  ======  =======
Read stream    ``s_axis_*``                           ``clk``      650 ps  650 ps  320 ps
Output stream  ``m_axis_*``                           ``clk``      450 ps  450 ps  520 ps
Register port  ``reg_*``                              ``reg_clk``  2.0 ns  2.0 ns  2.97 ns
Test           ``test_mode``, ``scan_en``,            ``clk``      400 ps  400 ps  570 ps
               ``scan_in[22:0]``, ``scan_out[22:0]``
Chain 23       ``scan_in[23]``, ``scan_out[23]``      ``reg_clk``  2.0 ns  2.0 ns  2.97 ns
=============  =====================================  ===========  ======  ======  =======

In the ``shift`` and ``capture`` modes both clocks run at 10 ns and every
port has 40% of the period, 4.0 ns, in both directions. ``test_mode`` is
static in every mode, and ``scan_en`` is held by case analysis in each mode
and changes only between shift and capture. The constraints drive every input
with a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF, so the chip
must drive the pins no weaker and load them no more. Every port that switches
has a buffer inside the block.

5.2 Margins
-----------

The worst slack of each group of ports in the ``func`` mode at 1,000 ps is
listed below, setup at SS and hold at FF. The figures are the top's side of
the view check (section 11.5, run M20), which times the routed top with
sign-off's extracted parasitics and the partitions' Liberty views, and takes
at each port the worst path over every path group.

==============================  ==========  ==========
Ports                           Setup, SS   Hold, FF
                                (ps)        (ps)
==============================  ==========  ==========
``s_axis_*`` inputs             +67.5       +13.3
``s_axis_tready``               +89.9       +37.1
``m_axis_tready``               +193.0      +15.8
``m_axis_*`` outputs            +284.9      +37.3
``reg_*`` inputs                +2,264.9    +11.8
``reg_ack``, ``reg_rdata``      +2,571.1    +76.8
``scan_in[22:0]``               +74.6       +11.8
``scan_out[22:0]``              +143.6      +74.3
``scan_in[23]``                 +2,181.0    +337.6
``scan_out[23]``                +2,318.3    +333.4
==============================  ==========  ==========

The read stream's inputs have the least margin at SS. Flat timing of the
whole unit, with every level's netlist and sign-off's parasitics, gives them
+76.7 ps at SS (``s_axis_tdata[26]``) and +5.9 ps at FF
(``s_axis_tdata[81]``), where the top's own flip-flops have +5.6 ps (run
L32). In release 1.7 flat timing gave the read stream +74.2 and +2.7 ps (run
L26), in release 1.8 +65.5 and +6.5 ps (run L29).

Of the 320 ps that the read stream keeps inside the block, the top's port
buffers and west channel are given 48.9 ps and the front end the rest, so the
front end is signed off with 698.9 ps outside (Budgets and Outline, section
4.3). In flat timing the read stream reaches the front end 12.8 ps or more
before that budget at SS and holds 17.0 ps or more past its minimum at FF.
Every other partition port path meets the budget that its partition closed
to, by at least 30.7 ps at SS and 21.5 ps at FF (run L32). The chain ports'
budgets are split between the tester, the top level and the partitions as
the Budgets and Outline document gives in its section 4.5.

6 Register Port
===============

The register port is a four-phase handshake synchronous to ``reg_clk``
(Interface Description, section 2.5). The host drives ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` from ``reg_clk`` registers,
within 2.0 ns after the reference edge, and keeps the last three stable while
``reg_req`` is 1. The block drives ``reg_ack`` and ``reg_rdata`` from
``reg_clk`` registers and leaves the host 2.0 ns before its next edge. The
host samples them on rising edges. ``reg_rdata`` is valid from the edge on
which ``reg_ack`` rises and is 0 whenever ``reg_ack`` is 0.

Inside the block, the bridge latches the command on the first edge at which it
sees ``reg_req``, and its request crosses into ``clk`` through a two-flop
synchronizer. The access is made in the ``clk`` domain, and its done flag
crosses back through a two-flop synchronizer before ``reg_ack`` rises. An
access takes about six ``reg_clk`` cycles from request to acknowledge at the
nominal clock rates. After ``reg_req`` falls, ``reg_ack`` falls, and the
host may raise ``reg_req`` again from the next edge on. A write has taken
effect in the ``clk`` domain before ``reg_ack`` rises, and a register access
never stalls or disturbs the streams. Every request is acknowledged once,
also across a core reset.

7 Streams
=========

Each lane accepts a new tile only after it has filled and blended the one
before, and the read stream has one ``s_axis_tready`` for all four lanes, so a
beat for a lane that is not ready stalls the whole stream. With the lanes
served in turn, one beat each (``s_axis_tdest`` 0, 1, 2, 3, 0, ...), and the
tiles of the four lanes starting in the same turn, the unit delivers 1.189
output pixels a clock and takes 7,751 cycles a tile (runs R19 and T30). After
a cancelled tile, the agent starts that lane's next tile in the same turn as
the next tiles of the other lanes. Any other order is processed correctly, at
a lower rate.

A tile cut by a core reset is lost, and the agent sends it again from its
first beat (Interface Description, section 2.3). On the output stream, beats
of different lanes interleave, and the compositor separates them by
``m_axis_tid``.

8 Scan
======

8.1 Modes
---------

The modes and their settings are listed below. In both test modes the reset
synchronizers are bypassed, ``scan_en`` drives the test enable of every clock
gate, and the tester holds ``rst_n`` and ``reg_rst_n`` steady around each
capture edge.

=========  =============  ===========  ========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ========================================
func       0              0            ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns
shift      1              1            both 10 ns, every chain shifting
capture    1              0            both 10 ns, flip-flops take their
                                       functional inputs
=========  =============  ===========  ========================================

8.2 Chains
----------

The block has 24 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. The chains are listed below with the lengths that scan tracing found in
the routed layouts (run M20), and the scan shift simulation shifted through
every chain with these lengths. A chain marked inverted delivers the
complement of its input at ``scan_out``, because the kit's scan flip-flop has
only an inverted output.

==========  =================================  ===========  ==========================  ==================
Bits        Level                              Clock        Length (flip-flops)         Inverted chains
==========  =================================  ===========  ==========================  ==================
3 to 0      Front end                          ``clk``      1,481, 1,480 x 3            3
7 to 4      Lane 0                             ``clk``      1,619, 1,618 x 3            7
11 to 8     Lane 1                             ``clk``      1,619, 1,618 x 3            11
15 to 12    Lane 2                             ``clk``      1,619, 1,618 x 3            15
19 to 16    Lane 3                             ``clk``      1,619, 1,618 x 3            19
22 to 20    Top level                          ``clk``      1,026, 1,025 x 2            21 and 20
23          Top level, ``reg_clk`` flip-flops  ``reg_clk``  75                          23
==========  =================================  ===========  ==========================  ==================

Every flip-flop is on a chain except those listed below, 73 in each lane, 28
in the front end and 102 at the top level, 422 in the block. Scan tracing
counts them by name, and it fails on any other flip-flop off the chains and
on a spare flip-flop on one. The 32 flip-flops of the framing error counts
and the four of ``ERROR_MASK`` are on the top's chains.

=========================================  ===========  =====  ==========================================
Flip-flops off the chains                  Level        Count  Reason
=========================================  ===========  =====  ==========================================
Spare flip-flops, one in each spare        Lane         73     Unused, with their inputs tied low
cluster (section 12)                       Front end    28
                                           Top level    86
Both stages of the register bridge's four  Top level    8      A synchronizer's stages keep their
synchronizers                                                  sampling behaviour
The three reset synchronizers, two stages  Top level    8      They clear asynchronously with ``rst_n``
each, and the two stream enables                               or ``reg_rst_n``, and the kit's scan
(``u_reset``)                                                  flip-flop has no clear
=========================================  ===========  =====  ==========================================

No chain changes clock, so no chain needs a lock-up latch. The chains are
stitched by location after placement, so their lengths and inversions change
with each layout.

9 Supplies and IR Drop
======================

9.1 Supplies and Bumps
----------------------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.70 V nominal, with
no power switches and no other rail. Sign-off feeds it from a supply bump
every 50 um on each rail, the two rails offset by half a pitch. Each bump is
a pad of 16 um that feeds the M9 strap of its rail at its centre and 8 um to
either side, and the M8 straps 8 um to either side of its centre. The pads
are listed below, in um from the die's lower left corner
(``signoff/brb_top.bumps.toml``, written by ``scripts/bumps.py``).

====  ====  ================================  ===================  ===========
Rail  Pads  Centres                           Range                Feed points
====  ====  ================================  ===================  ===========
VDD   78    x = 7.6 + 50 i, y = 32.6 + 50 j   i 0 to 12, j 0 to 5  378
VSS   72    x = 29.0 + 50 i, y = 54.0 + 50 j  i 0 to 11, j 0 to 5  348
====  ====  ================================  ===================  ===========

The chip must place its bumps there, or feed the M9 straps at least as densely,
since the top level's share of the IR-drop limit was met with these feed
points.

9.2 IR Drop
-----------

The static IR-drop limit is 2.5% of the supply on each rail, counted from the
bump feed points. The drops of the levels add, so it is shared as 1.5% for the
top level and 1.0% for each partition. The drop in the chip's grid, bumps and
package up to the feed points is outside this limit. The shares and the drops
measured at TT in the sustained workload are listed below.

=========  =====  ====================  ====================  ===
Level      Share  VDD                   VSS                   Run
=========  =====  ====================  ====================  ===
Top        1.5%   0.86%, 6.01 mV        0.72%, 5.07 mV        T30
Lane       1.0%   0.57%, 3.96 mV        0.56%, 3.94 mV        R19
Front end  1.0%   0.28%, 1.97 mV        0.23%, 1.60 mV        F18
=========  =====  ====================  ====================  ===

The drop from a bump to a lane's cells is therefore at most 0.86% + 0.57% =
1.43% of the supply on VDD and 0.72% + 0.56% = 1.28% on VSS. The top's worst
drop lies at the trunk buffers of its clock next to the ``clk`` pin.

9.3 Power
---------

The block draws 145.25 mW at TT in the sustained workload at 1.0 GHz (run
T30), against 145.39 mW in release 1.8, 145.05 mW in release 1.7 and a budget
of 234.7 mW (Specification, section 10.1). Sign-off counts each lane with the
29.71 mW of its own run (R19) and the front end with its 21.18 mW (F18), and
the top level's own logic draws the other 5.24 mW. The power of each level is
listed below by group in mW, each group with its leakage.

===============  ======  ======  =====  ==========  =============  ======  ===
Level            Copies  Macros  Clock  Sequential  Combinational  Total   Run
===============  ======  ======  =====  ==========  =============  ======  ===
Lane             4       17.27   3.59   6.42        2.43           29.71   R19
Front end        1       13.56   2.41   3.19        2.01           21.18   F18
Top-level logic  1       \-      2.68   1.62        0.94           5.24    T30
Block                    82.62   19.47  30.50       12.66          145.25  T30
===============  ======  ======  =====  ==========  =============  ======  ===

The macros' share is listed below. Sign-off counts each macro with the power
that its Liberty view gives in the workload, plus the power that the
specification adds for it. The clock gate on each macro's clock pin keeps the
Liberty share small, since the views charge every clock edge whether the
macro is selected or not.

======================  =====  ================  ==========  ================
Macro                   Count  Workload, each    Added each  Total (mW)
                               (mW)              (mW)
======================  =====  ================  ==========  ================
``fakeram_256x128``     44     0.27 to 0.58      1.2         69.07
``fakeregfile_128x64``  4      2.89              0.5         13.56
======================  =====  ================  ==========  ================

10 Estimates
============

Both SRAM macros have typical-only Liberty views. Sign-off derates their
delays by 10% in both directions at SS and FF, and the figures below rest on
them and are estimates:

- the timing of every path that starts or ends at a macro, such as the lane's
  level-0 read, whose clock-to-output is 218 ps in the typical view, and with
  it the partitions' worst setup and hold slacks where such a path sets them,
- the macros' power in the workload, 82.6 mW of the block's 145.1 mW
  (section 9.3), and so the block's power,
- the static IR drop of every level (section 9.2), which rests on that power.

No path from or to a port of the block reaches a macro, so the port budgets
and margins of section 5 do not rest on these views.

11 Hand-off Views
=================

``make handoff`` gathers the views of one finished build into
``build/handoff``, and ``make signoff`` runs it after flat timing. It reads
the build (``BUILD``) and the flat timing results (``FLAT_DIR``) and makes
nothing in either. Another folder can be given with ``HANDOFF_DIR``, and the
run's logs and intermediate files stay in its ``work`` folder. One set of
files serves every level, with no separate folder for any of them. Every view
and constraint file is written with ``clk`` at 1,000 ps, and the flat timing
results are those of ``make flat-timing`` at that period (section 11.7).

The hand-off stops before any step when an input is missing or empty, and
it names every missing file. It also stops, before any file is copied, when a
file that sign-off lists among the files it read differs from the copy whose
hash sign-off recorded, such as a constraint file changed in the checkout
after the build was signed off. Sign-off lists the GDS, the partitions' views
and the constraints. The netlists, the parasitics and the flat timing results
are tied to the run by their dates alone.

The hand-offs of releases 1.2 to 1.4 rest on patches and ECO flows that
later releases no longer hold, so they are not built from them. Each is rebuilt
by ``make signoff`` in a clean checkout of its own commit (ea2c507, a9bd198
and 1cf6041).

11.1 Contents
-------------

The files of the folder are listed below. Corner names are those of the
flow: ``slow`` (SS), ``fast`` (FF) and ``typical`` (TT).

==================================  =================================================  ======================
File                                Contents                                           Make target
==================================  =================================================  ======================
``brb_top.gds``                     Top level with both partitions merged, each cell   ``gds-brb_top``
                                    once
``lef/brb_top.lef``                 Abstract of the block: outline, signal and supply  ``views-brb_top``
                                    pins, obstructions on every occupied layer
``lib/brb_top_<corner>.lib``        Timing model of the block, one corner a file       ``views-brb_top``
``lef/<partition>.lef``             Abstract of a partition                            ``views-<partition>``
``lib/<partition>_<corner>.lib``    Timing model of a partition, one corner a file     ``views-<partition>``
``netlist/<level>.v``               Final netlist of the level, scan chains included   ``route-brb_top``,
                                                                                       ``gds-<partition>``
``spef/<level>_<SS|FF>.spef``       Sign-off's extracted parasitics of the level       ``signoff``
``sdc/<level>.sdc``                 The level's constraints as committed               none
``sdc/<level>_<mode>.sdc``          The level's constraints in one sign-off mode,      ``sdc-export-<level>``
                                    written as plain SDC at SS
``sdc/<level>_check.txt``           Port slacks of each written file against those of  ``sdc-export-<level>``
                                    the committed constraints
``sdc/<level>_views.sdc``           The constraints that the level's timing model was  ``views-<level>``
                                    written from
``budgets/<partition>_ports.csv``   Port budget tables of the partition's sign-off     ``handoff``
                                    configuration
``budgets/<partition>_delays.txt``  External delay of every partition port in the      ``flat-timing``
                                    ``func`` mode, as its constraints set it
``pins/<partition>.csv``            Pin map of the partition and its placements        ``pin-tables``
``timing/summary.txt``              Flat timing at both corners                        ``flat-timing``
``timing/<SS|FF>_summary.txt``      Flat timing at one corner                          ``flat-timing``
``timing/<SS|FF>_classes.csv``      Worst path of each path class                      ``flat-timing``
``timing/<SS|FF>_ports.txt``        Every partition port path against its budget       ``flat-timing``
==================================  =================================================  ======================

11.2 Manifest
-------------

``manifest.csv`` lists every file of the folder, one line a file, under a
header line. Its columns are listed below.

============  =================================================================
Column        Contents
============  =================================================================
``file``      Path in the hand-off folder
``target``    Make target that wrote the file, or ``none`` for a committed file
``commit``    Commit of the checkout that ran the hand-off, followed by
              ``+modified`` when tracked files other than the record of
              figures differed from it
``date``      Time at which the source file was written, in UTC
``sha256``    Hash of the file
``source``    Path that the file was copied from, with links resolved
============  =================================================================

The last line names the record of figures, ``runs/signoff.csv``, with the
target ``record``: its hash, and in the commit column the commit that holds
that content, or ``uncommitted``. A build run with ``RECORD=--record`` renews
the record in the checkout before the hand-off, so the record of a release is
committed after it, and ``make handoff-record`` then writes that line again
with the commit. Nothing else names a run, so the commit and the dates
together identify it. The build records no commit of its own. A file's date
tells whether it was written in the build or by the hand-off, and the check
against sign-off's report ties the build's files to the signed-off run.

The hand-off of the release build (run M20) holds 53 files and the manifest,
12 of the files as sign-off read them. The manifest names commit e3314b7,
with no local change, for every file. Its record line, written as
``uncommitted`` by the hand-off and again by ``make handoff-record`` once the
renewed record of figures was committed, names commit 0a8f08c, which
holds that record.

11.3 Views
----------

The partition views are written by the partition flow, one corner a session,
from the routed partition's database, the router's extraction of it and its
constraints at 1,000 ps without the ``set_driving_cell`` lines. The model
would otherwise count the driving cell of the clock port into every arc.
Views written from sign-off's extraction instead came within 3.0 ps of these
on every delay and constraint arc (Correlation with Sign-off, section 4).

The block's own views are written by ``flow/brb_top/views.tcl``, each corner
in a session of its own. It reads the top's final database, the partitions'
Liberty views of that corner alone, sign-off's extracted parasitics of the
top (``SS``, ``FF`` and ``TT``) and ``constraints/brb_top.sdc`` without its
``set_driving_cell`` line, in the ``func`` mode. The parasitics are read
before the constraints, so the port budgets count from the same reference
register as in sign-off. The arcs are timed against ``clk`` and ``reg_clk``
at their pins, and their clock paths include the insertion delay up to the
registers. The LEF is written once, at the typical corner, with its
obstructions enlarged to cover each occupied layer. The copy of the
constraints, ``sdc/brb_top_views.sdc``, begins by setting the mode.

The views hold the chip's functional mode only. ``scan_en`` and
``test_mode`` have no arcs, because both are constant in that mode. Chip-level
timing of the ``shift`` and ``capture`` modes must use the block's netlist,
parasitics and constraints of those modes (section 11.1).

The timing model keeps path exceptions that name ``-from`` alone and leaves
out those that name ``-to`` or ``-through``. The exceptions of the block's
constraints and what the views make of them are listed below.

======================================================  ======================================
Exception of the block                                  In the views
======================================================  ======================================
``set_false_path -hold -from`` both resets              Kept, so the resets have no hold arcs
``set_max_delay 1000 -ignore_clock_latency -from``      Written as setup arcs of ``rst_n`` to
both resets                                             ``clk`` and ``reg_clk`` and of
                                                        ``reg_rst_n`` to ``reg_clk``, counted
                                                        from the clock pin
``set_false_path -setup -from rst_n -to``               Lost by the model. The arcs from
``s_axis_tready``, ``m_axis_tvalid``, ``reg_ack``,      ``rst_n`` to ``reg_ack`` and
``reg_rdata``                                           ``reg_rdata`` are removed after it.
                                                        No arc to the stream ports exists
``set_false_path -setup -from reg_rst_n -to``           Lost by the model. The arcs are
``reg_ack``, ``reg_rdata``                              removed after it
``set_max_delay 1000 -ignore_clock_latency`` and        Lost by the model. No port path
``set_false_path -hold`` between ``clk`` and            crosses between the clocks in the
``reg_clk``                                             ``func`` mode, so no arc is affected
======================================================  ======================================

Every path of an arc from a reset to ``reg_ack`` or ``reg_rdata`` is false,
for setup by the exceptions above and for hold by the first. The view
script therefore deletes these combinational arcs, late and early, from the
written model and prints their count, 132 at each corner in the release
build (run M20). Without that step the views of release 1.0 gave the chip a
path from ``rst_n`` to ``reg_rdata`` that fails by 1,378 ps at SS against the
2.0 ns output budget under the reset bound of section 11.4.

Each mode's constraint file is written by the timer from the level's
committed constraints (``scripts/sdc_export.tcl``), one session a mode. The
session reads the level's routed database, its SS libraries and sign-off's SS
parasitics, sets the mode as sign-off does, takes the clock tree as built and
propagates the clocks. Each port budget then counts from the clock pin of the
register nearest the mean clock arrival, which the file names with
``-reference_pin``, so the file needs neither the sign-off installation's SDC
helper nor an environment variable. The layout tool's timer may pick another
register than sign-off's, one of nearly the same arrival. The modes are those
of the level's sign-off configuration (``func``, ``shift`` and ``capture``).
The layout flow's own mode is not handed off.

The written file keeps no comments, so the reasons for its exceptions stand
only in the committed file (``sdc/<level>.sdc``). Port lists are written port
by port, the global derates as one early and one late factor for cells and
nets, and each driving cell with input transitions of 0. The top's file also
derates the two memories by their library cells. Times are in ps and loads in
fF, the units of the kit's libraries, since the file sets no units.

A second session reads each written file alone, on the same database,
libraries and parasitics, and checks that the helper was not loaded. The
worst setup and hold slack at SS of every port, and the design's worst and
total slacks, must equal those of the committed constraints within 0.01 ps.
A message while the file is read, a line that is not SDC and a port delay
without a reference pin also fail the check. ``sdc/<level>_check.txt``
holds its result, and ``make sdc-export-selftest`` shows it failing on five
damaged copies of the lane's ``func`` file.

Sign-off extracts one set of parasitics for both corners, so the SS and FF
files of a level are the same extraction, as their hashes show. The router's
own extraction is not handed over.

Sign-off's extraction, which every handed-off SPEF and the block's own views
carry, reads the top's layout differently from the router's extraction in two
ways. Both are the extraction tool's behaviour, and both are listed as open
tool items in ``signoff/pending``.

- Wide wires. Every wire is read at the least width of its layer. The two M7
  wires that carry the clock over lanes 0 and 2 to their pins on the south
  edge are drawn 0.16 um wide, and sign-off reads them at 3,961 and 3,922
  ohm, where the router's extraction reads 986 and 953 ohm. Sign-off
  therefore clocks lanes 0 and 2 about 35 ps later at SS than the layout
  draws them.
- Coupling. Each routed segment is kept as one resistor with all of its
  coupling capacitance on its far node. On the top's clock trunk this puts
  the top's flip-flops 21 to 23 ps later than the router's extraction of the
  same layout does.

The block is balanced and closed on sign-off's reading, and every arrival and
margin of these notes is taken from it. On the router's extraction the top's
flip-flops, whose mean the ``clk`` reference follows, arrive at 393.6 ps at
SS on average (the top of run T30), 20.4 ps earlier than on sign-off's. A
chip that
extracts the block's layout with a tool of its own can therefore find other
arrivals than section 3.2 gives, and should clock its facing registers from
the handed-off figures. The timing was checked under both readings, and flat
timing meets setup at SS and hold at FF on each (runs L32 and L34, section
11.7).

11.4 Views at Chip Level
------------------------

The constraints that chip integration adds around the block's views are
listed below. ``u_brb`` stands for the block's instance.

==========================  ===========================================================
Item                        Constraint
==========================  ===========================================================
Derates                     ``set_timing_derate -early 0.95 -cell_delay`` and
                            ``-late 1.05``, on the block's instance as on the chip's
                            own cells, and no ``-cell_check`` derate. The views'
                            clock-to-output arcs are nominal and their setup and hold
                            arcs already hold the block's derates.
Port budgets                Each maximum input delay of section 5.1 plus the late
                            reference arrival, each minimum input delay plus the early
                            one, each maximum output delay less the early arrival and
                            each minimum output delay less the late one
Resets                      The block's bound restated at the reset sources,
                            ``set_max_delay`` of one core period (1,000 ps)
                            ``-ignore_clock_latency -from`` and
                            ``set_false_path -hold -from`` them. Through the views it
                            counts from the clock pin and is looser than the block's
                            own bound by the insertion delay of the capturing register,
                            which the block meets inside itself.
Test modes                  ``set_case_analysis 0`` on ``u_brb/scan_en`` and
                            ``u_brb/test_mode`` in the functional mode
==========================  ===========================================================

The reference arrivals after the clock pins, early and late, as the view
check timed them on the routed top with sign-off's parasitics (run M20), are
listed below. Their midpoints lie within 0.1 ps of the references of section
3.2 (run T30). The view check takes its reference from a register of the
gather at SS and of the output slice at FF, of nearly the same arrival as
sign-off's. The chip's ``create_clock`` of ``clk`` takes 1,000 ps, and so
does the reset bound above (``tests/cases/brb_chip.sdc`` takes it from
``CORE_PERIOD_PS``, 1,000 by default).

=============  =============  =============  =============  =============
Clock          SS early (ps)  SS late (ps)   FF early (ps)  FF late (ps)
=============  =============  =============  =============  =============
``clk``        383.0          444.9          267.0          305.0
``reg_clk``    50.1           60.0           33.3           39.1
=============  =============  =============  =============  =============

11.5 View Check
---------------

``make view-check`` times a chip-level wrapper (``tests/cases/brb_chip.v``,
the block as a macro from its LEF and one corner's view) with the constraints
of section 11.4 (``tests/cases/brb_chip.sdc``), setup at SS with the slow view
and hold at FF with the fast view. It times the routed top with sign-off's
parasitics in the ``func`` mode the same way, and compares the worst slack of
every port (``scripts/view_check.tcl``, ``scripts/view_compare.tcl``). It
fails on a missing or unfinished report, an unparsed line, a port that one
side times and the other does not, or a difference beyond the allowance.

A view cannot hold the common clock path that a port register shares with
the reference register, so the wrapper is compared with the top's slack
without that credit, and the credit is shown apart. The allowance is 2 ps
for the view's table interpolation, and at an input also the delay of the
driving cell into the view's pin capacitance, because the view lumps the
block's wire behind a pin into that capacitance, which the wire's resistance
shields in part in the top. The resets are compared for presence only,
because the view holds their bound as setup arcs from the clock pin. The
target reads the build in ``BUILD`` and remakes nothing.
``make view-check-selftest`` runs it on a copy of the slow view with one arc
scaled (``tests/damage_view.tcl``) and fails unless the check fails.

On release 1.9's layouts (the top of run T30) the check passes on all 457
ports at both corners (run M20). Both sides leave the same 22 ports untimed
at SS (eight bits of each stream, four inputs of the register port,
``test_mode`` and ``scan_en``), and the two resets as well at FF. Its figures
are listed below, each the worst of its group.

=====================  ==========  ==========  ==========  ==========
Ports                  Setup SS,   Setup SS,   Hold FF,    Hold FF,
                       top (ps)    wrapper     top (ps)    wrapper
                                   (ps)                    (ps)
=====================  ==========  ==========  ==========  ==========
``s_axis_*`` inputs    +67.51      +67.65      +13.33      +13.01
``s_axis_tready``      +89.89      +79.79      +37.06      +32.66
``m_axis_tready``      +193.00     +193.17     +15.78      +15.44
``m_axis_*`` outputs   +284.90     +253.08     +37.31      +16.26
``reg_*`` inputs       +2,264.94   +2,265.04   +11.81      +11.73
``reg_ack``,           +2,571.13   +2,561.41   +76.84      +74.54
``reg_rdata``
``scan_in[22:0]``      +74.57      +67.92      +11.78      +11.64
``scan_out[22:0]``     +143.61     +133.86     +74.32      +69.88
``scan_in[23]``        +2,180.96   +2,173.68   +337.57     +341.48
``scan_out[23]``       +2,318.32   +2,313.43   +333.36     +327.40
``rst_n``,             +252.90     +628.73     none        none
``reg_rst_n``
=====================  ==========  ==========  ==========  ==========

In the wrapper the outputs lose the top's credit for the clock path that
their registers share with the reference register, so the wrapper's figure at
an output can be lower than the top's by up to that credit, which the check
reports for each group.

The views of release 1.0 failed the same check on release 1.0's build at 728
port checks (run V1). Besides the reset arcs, they were written from the
layout flow's extraction and in its mode, and the read stream's inputs came
out 11 ps too pessimistic for setup at SS and 11 ps too optimistic for hold
at FF against sign-off.

11.6 Budgets and Pin Maps
-------------------------

A partition's budgets are its constraints in each mode and the port budget
tables of its sign-off configuration. The tables are given in file order.
Each row names its ports and modes, the earliest and latest input and output
times with their unit (ns, or % of the period of the port's clock), and the
driving cell and load where given. The SDC's ``-min`` delay must be at most the
first value and its ``-max`` delay at least the second. A later row can only
tighten an earlier one.

The pin maps are generated by ``scripts/pin_table.tcl`` from the routed
top's database, whose partition masters carry the pins of the partitions'
own abstracts. Each row gives a pin's direction, edge, layer and centre
(``x_um``, ``y_um``) in the partition's frame, and its order along its edge,
counted from 1 from west to east on the south and north edges and from south
to north on the west and east edges. Four columns follow for each placement
of the partition (``u_lane0`` to ``u_lane3``, ``u_frontend``): its
orientation, the edge on which the pin lies once placed, and the pin's
centre in the block's frame.

11.7 Flat Timing Summary
------------------------

Flat timing reads every level's final netlist, and one SPEF of the flat
design that ``scripts/spef_merge.py`` joins from the levels' extracted
parasitics, so that each net that crosses a partition's edge is one network.
It runs in the ``func`` mode with the top's constraints, each corner in a
session of its own. ``make flat-timing`` times the grade at 1,000 ps on
sign-off's netlists and parasitics of every level, and allows no open item.
``make flat-timing-router`` times it again on the router's extraction of
every level (section 11.3), and ``make flat-timing-909`` times the same
layouts at 909 ps as the record of the 1.1 GHz grade, whose misses are open
items of ``signoff/pending``. Every path is put in one class by where its
startpoint and endpoint lie, as listed below.

==========  ==========================================================
Class       Paths
==========  ==========================================================
``inside``  Both ends in one partition
``hop``     The ends in two partitions
``port``    A block port at one end and a partition at the other
``top``     A top-level register at either end, or port to port
==========  ==========================================================

For each class and check, the summary gives the worst slack, the failing
endpoints and the worst path. The worst path of each class is exact, since
every group of startpoints is searched for its worst path to each endpoint
that it reaches. The run fails as incomplete when the classes miss the
design's worst path. Every partition port is also timed against the budget
of the constraints that its partition closed to, at SS against the maximum
and at FF against the minimum delay.

The worst slack of each class in the release build is listed below, setup at
SS and hold at FF: at 1,000 ps on sign-off's parasitics (run L32) and on the
router's extraction (run L34), and at 909 ps on sign-off's parasitics (run
L33).

==========  ==========  ==========  ==========  ==========  ==========  ==========
Class       L32 setup   L32 hold    L34 setup   L34 hold    L33 setup   L33 hold
            (ps)        (ps)        (ps)        (ps)        (ps)        (ps)
==========  ==========  ==========  ==========  ==========  ==========  ==========
``inside``  +128.2      +13.3       +122.3      +13.5       +37.2       +13.3
``hop``     +197.1      +33.1       +196.8      +62.2       +106.1      +33.1
``port``    +76.7       +5.9        +84.5       +2.2        -14.3       +5.9
``top``     +165.7      +5.6        +162.2      +12.1       +74.7       +5.6
==========  ==========  ==========  ==========  ==========  ==========  ==========

At 1,000 ps both readings meet every check with no failing endpoint, and
every partition port path meets its budget at both corners. At 909 ps the 58
failing endpoints and the 20 budget misses all lie on the read stream
(section 3.1), listed as ``flat:read_stream``, so the run is open.
Release 1.5's build met setup by +21.6 ps and hold by +13.5 ps (run L16).

12 Spare Cells
==============

Every level holds clusters of spare cells, so that a later change of function
can be made on the metal and via layers alone. A cluster holds two each of
2-input NAND, 2-input NOR and inverter, one each of AOI22, OAI22, 2-input
XOR, buffer, scan flip-flop and clock gate, and a tie-low cell, 13 cells in
all. Every input in the cluster is tied low by the cluster's tie cell, and
every output is open. The clusters are placed with the level's logic before
the clock tree and then fixed, and they sit on no scan chain and no clock
net. Every other standard cell of a level lies within 20 um of a spare cell
of each function. The cells, their spacing and the way a spare is connected
in a change are given in the Specification, section 12.

The clusters of each level are listed below, from the spare-cell report of
the level's final layout in the release build (run M20). The area share is
that of the level's standard-cell area, and the last column is the largest
distance from a standard cell to the farthest cell of its nearest whole
cluster.

=========  ======  ========  ===========  ==========  =============
Level      Copies  Clusters  Spare cells  Area share  Farthest (um)
=========  ======  ========  ===========  ==========  =============
Lane       4       73        949          1.55%       18.87
Front end  1       28        364          0.94%       18.90
Top        1       86        1,118        4.82%       19.63
=========  ======  ========  ===========  ==========  =============

The block holds 406 clusters and 5,278 spare cells. The report allows spare
cells at most 3% of a partition's standard-cell area and 5% of the top's,
since the top's channels need clusters along their whole length while they
hold little logic (Specification, section 12.2).

Release 1.4 built its ``ERROR_MASK`` register from 45 of the top's spare
cells. Release 1.5 holds that register in its RTL, so every spare cell of the
block is unused.

A metal-only change at chip level may use these cells. It takes the spares
nearest to the logic that it changes and leaves every cell in its place. A
change inside the lane changes all four copies, because they are placements
of one layout. A spare flip-flop that a change uses stays off the scan
chains.
