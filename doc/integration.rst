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
for a 1.1 GHz core clock (909 ps). Setup is closed at the kit's slow corner
(SS, 0.63 V, 100 C) and hold at its fast corner (FF, 0.77 V, 0 C), with 5%
derates, 30 ps of setup and 8 ps of hold uncertainty. Power and static IR
drop are analysed at the typical corner (TT, 0.70 V, 25 C). The block holds
two hardened partitions, the front end and four copies of the lane, with 48
SRAM macros between them, and top-level logic in the channels. The chip sees
only the ports of ``brb_top``.

These notes describe release 1.6, the 1.1 GHz speed grade, built from
synthesis at every level with ``clk`` at 909 ps. Release 1.5 (commit
1010077) stays the 1.0 GHz grade and is rebuilt from its own commit. Release
1.6 keeps the function, the ports, the port delays in ps, the outlines, the
partitions' placements and pins, the lane's pin map, and the top's floorplan,
pins, pin order and outline. Against release 1.5, chip integration takes the
following anew from release 1.6:

- every layer of every level in the GDS, and every level's netlist and
  parasitics,
- the LEF abstracts, written from the new layouts with the same pins and
  outlines and with new obstructions,
- the Liberty views of every level, whose timing and power figures are
  renewed,
- the clock insertion delays, which set the clocks of the chip's registers
  that face the block (section 3.2), the scan chain lengths (section 8.2),
  and the power and IR-drop figures (section 9).

One hand-off folder holds the files of every level (section 11). The view
check of release 1.6's first build failed by about 91 ps on the ``clk``
ports at SS because its chip wrapper's constraints still clocked ``clk`` at
1,000 ps. With the wrapper at the grade's 909 ps the same views passed at
457 ports at both corners (run M15, section 11.5), and again in the release
build (run M16); the views themselves did not change.

Ports, registers and the behaviour at the ports are defined in the Interface
Description. These notes give what the chip needs to place, clock, reset,
test and power the block. Release 1.6 is the build of commit 38e6949 (runs
R15, F14, T25, L19, L20 and M16), whose GDS and netlists equal byte for byte
those of the first build of commit 8ed77af (runs R14, F13, T24, L17, L18 and
M14); these notes cite either. In release 1.6's build the front end passed
sign-off (run F14). The lane (R15) is open on its mutant check, 25 of 30
against 26, as in release 1.5, and the top (T25) on that check through its
levels check and on the read stream's setup at SS, -38.5 ps into the front
end's receive entries. Flat timing misses on the same inputs by 16.2 ps at
SS (run L19) and meets setup and hold at 1,000 ps (run L20), where only the
read stream's partition budget is missed, by 3.0 ps. Sections from 3.3 on
give release 1.5's figures where no release 1.6 figure is named.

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
``clk``      1.1 GHz (909 ps); 1.0 GHz    100 MHz     Everything but the register bridge
             in release 1.5
``reg_clk``  200 MHz, asynchronous to     100 MHz     Register bridge
             ``clk``
===========  ===========================  ==========  ==================================

3.2 Insertion Delay
-------------------

The clock trees start at the ``clk`` and ``reg_clk`` pins. The core tree
balances the registers of the top level and of the partitions to a common
mean arrival, within the spread listed below, and the port budgets of section
5 count from that arrival, not from the pin. The chip must therefore clock
the registers of the read agent and of the compositor that face the block
one insertion delay after the block's
``clk`` pin, and the register-port host one insertion delay after the
``reg_clk`` pin.

The arrivals after each pin are listed below for both grades. The reference
is the arrival that the block's constraints take as the clock of every port
delay, that of the register nearest the mean as the timer computes it, at
the midpoint of its early and late arrival.

================================================  =============  =============  ===
Arrival after the pin (ps)                        SS             FF             Run
================================================  =============  =============  ===
``clk`` reference, release 1.6 (1.1 GHz)          422.8          294.2          T24
``clk`` reference, release 1.5 (1.0 GHz)          500.1          342.4          T23
``clk``, mean of release 1.6's top flip-flops     400.3          273.2          T24
``clk``, mean of release 1.6's partitions         381.2 to       259.7 to       L17
                                                  402.8          276.9
``reg_clk`` reference, release 1.6                55.3           30.3           M15
``reg_clk`` reference, release 1.5                64.7           41.2           T23
================================================  =============  =============  ===

Release 1.6's ``clk`` reference arrives 77.3 ps earlier at SS and 48.2 ps
earlier at FF than release 1.5's. Chip integration must move the clock of
the read agent's, the compositor's and the register host's facing registers
to the arrival of the grade that it builds: a chip that keeps release 1.5's
clocking with release 1.6's block puts the read stream over its budget at
SS and the output stream's hold at the compositor short at FF. Release
1.6's ``reg_clk`` reference is the view check's timing of the routed top
(run M15), 9.4 ps earlier at SS and 10.9 ps earlier at FF than release
1.5's.

3.3 Skew
--------

The port budgets assume that the block's port registers are clocked within 30
ps of the reference (Budgets and Outline, section 4.2), and sign-off bounds
them to 5% of the period, 45.5 ps on ``clk`` at 909 ps and 250 ps on
``reg_clk``. In run T24 they lie within 28.7 ps of the reference, the worst
over the clocks and corners (release 1.5: 28.6 ps, run T23).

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

The reset inputs are bounded to one core period from the pin (909 ps in the
1.1 GHz grade, 1.0 ns in the 1.0 GHz grade) and have no hold relation
to either clock, so the chip may drive them from any clock or none. The core
reset also reaches the register bridge in the ``reg_clk`` domain through a
synchronizer of its own.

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
but those of the synchronizers resets synchronously. At power-up both resets
are asserted, and they may be released in either order. ``s_axis_tready``
rises within 16 ``clk`` cycles after ``rst_n`` rises. Each reset may also be
asserted alone in operation.

The chip must hold ``rst_n`` low for at least 20 ``clk`` cycles and at least
4 ``reg_clk`` cycles, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.
These are the widths that the testbench applies, and no shorter pulse has been
verified. The crossing of the core reset into the register bridge relies on
the four ``reg_clk`` cycles. With ``test_mode`` at 1 the synchronizers are
bypassed, and the reset ports reach the flip-flops' synchronous resets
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
setup uncertainty at 909 ps. The port delays in ps are those of release 1.5,
and the test ports keep 40% of the period.

=============  =====================================  ===========  ======  ======  =======
Interface      Ports                                  Clock        Input   Output  Block
=============  =====================================  ===========  ======  ======  =======
Read stream    ``s_axis_*``                           ``clk``      650 ps  650 ps  229 ps
Output stream  ``m_axis_*``                           ``clk``      450 ps  450 ps  429 ps
Register port  ``reg_*``                              ``reg_clk``  2.0 ns  2.0 ns  2.97 ns
Test           ``test_mode``, ``scan_en``,            ``clk``      364 ps  364 ps  515 ps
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

The worst slack of each group of ports in the ``func`` mode is listed below,
setup at SS and hold at FF, for release 1.6 at 909 ps and release 1.5 at
1,000 ps. Each is the view check's timing of the routed top with sign-off's
parasitics, every port timed (release 1.6: run M15 on the top of run T24;
release 1.5: run M13 on the top of run T23; section 11.5), which times the
partitions by their Liberty views as sign-off does.

==============================  ==========  ==========  ==========  ==========
Ports                           1.6 setup,  1.6 hold,   1.5 setup,  1.5 hold,
                                SS (ps)     FF (ps)     SS (ps)     FF (ps)
==============================  ==========  ==========  ==========  ==========
``s_axis_*`` inputs             -37.3       +13.4       +16.3       +22.6
``s_axis_tready``               +32.1       +19.5       +49.4       +39.0
``m_axis_tready``               +39.2       +23.4       +54.6       +35.8
``m_axis_*`` outputs            +187.9      +30.1       +247.2      +22.3
``reg_*`` inputs                +2,676.9    +15.0       +2,550.4    +12.2
``reg_ack``, ``reg_rdata``      +2,497.7    +73.7       +2,489.3    +76.9
``scan_in[22:0]``               +26.6       +17.8       +32.3       +40.3
``scan_out[22:0]``              +64.9       +60.8       +115.7      +74.6
==============================  ==========  ==========  ==========  ==========

The read stream's inputs miss setup at SS at 909 ps and stand open in
``signoff/pending``. Sign-off's own timing of the top (run T24) puts the
worst of them, ``s_axis_tdata[68]``, at -38.5 ps at SS, 1.2 ps below the
view check's figure. In release 1.5 the two were 3.2 ps apart
(``s_axis_tdata[28]``, +13.1 ps in run T23). In both releases the two
sessions took different registers near the mean as the reference of the
port budgets: in release 1.6 sign-off named
``u_gather.g_lane[3].u_gather_lane.g_slot[0].queue_data[0][25]`` and the
view check ``u_gather.u_output_slice.spare_payload[31]``.

Flat timing of the whole unit, with every netlist and one SPEF of the flat
design joined from the levels' extractions, missed setup at SS in release
1.6 at 909 ps by 16.2 ps on 116 read-stream endpoints and held at FF by
+3.0 ps (run L17). The same build at 1,000 ps met setup by +74.8 ps and hold
by +3.0 ps (run L18). Every partition port path met the budget that its
partition closed to, at both corners and both periods, but the read stream,
which reaches the front end up to 3.0 ps after its 685 ps budget at SS. In
release 1.5 (run L16) flat timing met setup by +21.6 ps and hold by
+13.5 ps, and the read stream reached the front end 12.8 ps or more before
its 700 ps budget. The chain
ports' budgets are split between the tester, the top level and the
partitions as the Budgets and Outline document gives in its section 4.5.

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
served in turn, one beat each (``s_axis_tdest`` 0, 1, 2, 3, 0, ...), the unit
delivers 1.189 output pixels a clock and takes 7,751 cycles a tile (runs B2
and T23). Any other order is processed correctly, at a lower rate.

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
func       0              0            ``clk`` 909 ps (1.0 ns in the 1.0 GHz
                                       grade), ``reg_clk`` 5.0 ns
shift      1              1            both 10 ns, every chain shifting
capture    1              0            both 10 ns, flip-flops take their
                                       functional inputs
=========  =============  ===========  ========================================

8.2 Chains
----------

The block has 24 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. The chains are listed below with the lengths that scan tracing found in
the routed layouts (run M13), and the scan shift simulation shifted through
every chain with these lengths. A chain marked inverted delivers the
complement of its input at ``scan_out``, because the kit's scan flip-flop has
only an inverted output.

==========  =================================  ===========  ==========================  ==================
Bits        Level                              Clock        Length (flip-flops)         Inverted chains
==========  =================================  ===========  ==========================  ==================
3 to 0      Front end                          ``clk``      1,469 x 3, 1,468            3, 2 and 1
7 to 4      Lane 0                             ``clk``      1,619, 1,618 x 3            7
11 to 8     Lane 1                             ``clk``      1,619, 1,618 x 3            11
15 to 12    Lane 2                             ``clk``      1,619, 1,618 x 3            15
19 to 16    Lane 3                             ``clk``      1,619, 1,618 x 3            19
22 to 20    Top level                          ``clk``      1,026, 1,025 x 2            21 and 20
23          Top level, ``reg_clk`` flip-flops  ``reg_clk``  72                          none
==========  =================================  ===========  ==========================  ==================

Every flip-flop is on a chain except those listed below, 73 in each lane, 28
in the front end and 98 at the top level, 418 in the block. Scan tracing
counts them by name, and it fails on any other flip-flop off the chains and
on a spare flip-flop on one. The 32 flip-flops of the framing error counts
and the four of ``ERROR_MASK`` are on the top's chains.

=========================================  ===========  =====  ==========================================
Flip-flops off the chains                  Level        Count  Reason
=========================================  ===========  =====  ==========================================
Spare flip-flops, one in each spare        Lane         73     Unused, with their inputs tied low
cluster (section 12)                       Front end    28
                                           Top level    86
Both stages of the register bridge's two   Top level    4      A synchronizer's stages keep their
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
Top        1.5%   0.63%, 4.40 mV        0.71%, 5.00 mV        T23
Lane       1.0%   0.66%, 4.63 mV        0.64%, 4.51 mV        R13
Front end  1.0%   0.25%, 1.74 mV        0.23%, 1.60 mV        F12
=========  =====  ====================  ====================  ===

The drop from a bump to a lane's cells is therefore at most 0.63% + 0.66% =
1.29% of the supply on VDD and 0.71% + 0.64% = 1.35% on VSS.

9.3 Power
---------

The block draws 142.0 mW at TT in the sustained workload (run T23), against
260.8 mW in release 1.4 and a budget of 234.7 mW (Specification, section
10.1). Sign-off counts each lane with the 29.15 mW of its own run (R13) and
the front end with its 20.36 mW (F12), and the top level's own logic draws
the other 5.06 mW. The power of each level is listed below by
group in mW, each group with its leakage.

===============  ======  ======  =====  ==========  =============  ======  ===
Level            Copies  Macros  Clock  Sequential  Combinational  Total   Run
===============  ======  ======  =====  ==========  =============  ======  ===
Lane             4       17.26   3.55   6.19        2.15           29.15   R13
Front end        1       13.56   2.28   2.87        1.65           20.36   F12
Top-level logic  1       \-      2.51   1.62        0.92           5.06    T23
Block                    82.61   18.98  29.26       11.18          142.03  T23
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
``fakeram_256x128``     44     0.27 to 0.58      1.2         69.05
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
- the macros' power in the workload, 82.6 mW of the block's 142.0 mW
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
files serves every level, with no separate folder for any of them.

The hand-off stops before any step when an input is missing or empty, and
it names every missing file. It also stops, before any file is copied, when a
file that sign-off lists among the files it read differs from the copy whose
hash sign-off recorded, such as a constraint file changed in the checkout
after the build was signed off. Sign-off lists the GDS, the partitions' views
and the constraints. The netlists, the parasitics and the flat timing results
are tied to the run by their dates alone.

The hand-offs of releases 1.2 to 1.4 rest on patches and ECO flows that
release 1.5 no longer holds, so they are not built from it. Each is rebuilt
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

The hand-off of the release build (run M13) holds 53 files and the manifest,
12 of the files as sign-off read them. The manifest names commit 1010077 for
every file, and its record line names commit 21a0cc5, which holds the
renewed record of figures.

11.3 Views
----------

The partition views are written by the partition flow, one corner a session,
from the routed partition's database, its extracted parasitics and its
constraints without the ``set_driving_cell`` lines. The model would
otherwise count the driving cell of the clock port into every arc.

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
``set_max_delay 909 -ignore_clock_latency -from``       Written as setup arcs of ``rst_n`` to
both resets                                             ``clk`` and ``reg_clk`` and of
                                                        ``reg_rst_n`` to ``reg_clk``, counted
                                                        from the clock pin
``set_false_path -setup -from rst_n -to``               Lost by the model. The arcs from
``s_axis_tready``, ``m_axis_tvalid``, ``reg_ack``,      ``rst_n`` to ``reg_ack`` and
``reg_rdata``                                           ``reg_rdata`` are removed after it.
                                                        No arc to the stream ports exists
``set_false_path -setup -from reg_rst_n -to``           Lost by the model. The arcs are
``reg_ack``, ``reg_rdata``                              removed after it
``set_max_delay 909 -ignore_clock_latency`` and         Lost by the model. No port path
``set_false_path -hold`` between ``clk`` and            crosses between the clocks in the
``reg_clk``                                             ``func`` mode, so no arc is affected
======================================================  ======================================

Every path of an arc from a reset to ``reg_ack`` or ``reg_rdata`` is false,
for setup by the exceptions above and for hold by the first. The view
script therefore deletes these combinational arcs, late and early, from the
written model (132 of them at each corner in the release build) and prints
their count. Without that step the views of release 1.0 gave the chip a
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
files of a level are the same extraction, as their hashes show. The flow's
own extraction, which flat timing reads, is not handed over.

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
                            ``set_max_delay`` of one core period (909 ps, or 1,000 ps
                            in the 1.0 GHz grade) ``-ignore_clock_latency -from`` and
                            ``set_false_path -hold -from`` them. Through the views it
                            counts from the clock pin and is looser than the block's
                            own bound by the insertion delay of the capturing register,
                            which the block meets inside itself.
Test modes                  ``set_case_analysis 0`` on ``u_brb/scan_en`` and
                            ``u_brb/test_mode`` in the functional mode
==========================  ===========================================================

The reference arrivals after the clock pins, as the view check timed them on
the routed top with sign-off's parasitics, are listed below for release 1.6
(the top of run T24, run M15) and release 1.5 (the top of run T23, run M13).
The chip's ``create_clock`` of ``clk`` takes the grade's period, 909 ps or
1,000 ps, and so does the reset bound above (``tests/cases/brb_chip.sdc``
takes it from ``CORE_PERIOD_PS``, 909 by default).

==================  ==============  ==============  ==============  ==============
Clock, release      SS early (ps)   SS late (ps)    FF early (ps)   FF late (ps)
==================  ==============  ==============  ==============  ==============
``clk``, 1.6        393.3           452.5           273.3           315.1
``reg_clk``, 1.6    50.6            60.0            27.9            32.8
``clk``, 1.5        469.2           531.1           321.7           363.1
``reg_clk``, 1.5    59.9            69.5            38.1            43.9
==================  ==============  ==============  ==============  ==============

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

On release 1.6's layouts (the top of run T24) the check passed at 457 ports
at both corners (run M15), once its wrapper took the 909 ps clock: in the
first build of release 1.6 (commit 8ed77af, run M14) the wrapper still
clocked ``clk`` at 1,000 ps, so the views were timed with 91 ps more cycle
than the top, and the check failed by about 91 ps on every ``clk`` port at
SS (357 faults). Its figures
in run M15 are listed below, each the worst of its group.

=====================  ============  ============  ============  ============
Ports                  Setup SS,     Setup SS,     Hold FF,      Hold FF,
                       top (ps)      wrapper (ps)  top (ps)      wrapper (ps)
=====================  ============  ============  ============  ============
``s_axis_*`` inputs    -37.3         -37.1         +13.4         +13.2
``s_axis_tready``      +32.1         +25.9         +19.5         +16.3
``m_axis_tready``      +39.2         +39.4         +23.4         +23.2
``m_axis_*`` outputs   +187.9        +156.4        +30.1         +10.2
``reg_*`` inputs       +2,676.9      +2,677.4      +15.0         +14.8
``reg_ack``,           +2,497.7      +2,496.5      +73.7         +74.6
``reg_rdata``
``scan_in[22:0]``      +26.6         +8.5          +17.8         +17.9
``scan_out[22:0]``     +64.9         +42.5         +60.8         +57.6
``scan_in[23]``        +2,211.9      +2,211.0      +333.6        +333.8
``scan_out[23]``       +2,240.4      +2,239.6      +330.6        +331.2
``rst_n``,             +233.4        +498.6        none          none
``reg_rst_n``
=====================  ============  ============  ============  ============

The check on the build of release 1.5 (commit 1010077, run M13, on the top
of run T23) passed at 457 ports at both corners. Its figures are listed
below, each the worst of its group.

=====================  ============  ============  ============  ============
Ports                  Setup SS,     Setup SS,     Hold FF,      Hold FF,
                       top (ps)      wrapper (ps)  top (ps)      wrapper (ps)
=====================  ============  ============  ============  ============
``s_axis_*`` inputs    +16.3         +16.4         +22.6         +22.4
``s_axis_tready``      +49.4         +35.3         +39.0         +39.0
``m_axis_tready``      +54.6         +54.7         +35.8         +35.6
``m_axis_*`` outputs   +247.2        +233.2        +22.3         +13.8
``reg_*`` inputs       +2,550.4      +2,550.4      +12.2         +13.1
``reg_ack``,           +2,489.3      +2,479.8      +76.9         +74.7
``reg_rdata``
``scan_in[22:0]``      +32.3         +28.7         +40.3         +40.5
``scan_out[22:0]``     +115.7        +105.2        +74.6         +74.6
``scan_in[23]``        +2,293.9      +2,286.7      +301.9        +305.9
``scan_out[23]``       +2,149.0      +2,144.7      +397.0        +394.8
``rst_n``,             +328.1        +428.1        none          none
``reg_rst_n``
=====================  ============  ============  ============  ============

In the wrapper the outputs lose the top's credit for the clock path that
their registers share with the reference register, at most 13.24 ps at SS on
``s_axis_tready``, 13.05 ps at SS and 8.35 ps at FF on the ``m_axis`` outputs
and ``scan_out[22:0]``, and 9.01 ps and 5.15 ps on ``reg_ack`` and
``reg_rdata``.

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
session of its own. Every path is put in one class by where its startpoint
and endpoint lie, as listed below.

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

The worst slack of each class in the release build (run L16) is listed
below.

==========  ===============  =============
Class       Setup, SS (ps)   Hold, FF (ps)
==========  ===============  =============
``inside``  +24.2            +13.5
``hop``     +79.1            +85.9
``port``    +21.6            +14.8
``top``     +55.5            +15.6
==========  ===============  =============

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
the level's final layout in the release build (run M13). The area share is
that of the level's standard-cell area, and the last column is the largest
distance from a standard cell to the farthest cell of its nearest whole
cluster.

=========  ======  ========  ===========  ==========  ============
Level      Copies  Clusters  Spare cells  Area share  Farthest
                                                      (um)
=========  ======  ========  ===========  ==========  ============
Lane       4       73        949          1.60%       19.04
Front end  1       28        364          0.97%       19.04
Top        1       86        1,118        4.71%       19.63
=========  ======  ========  ===========  ==========  ============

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
