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
for a 1.0 GHz core clock at the slow corner of the kit's Liberty (SS, 0.63 V,
100 C), with hold also closed at its fast corner (FF, 0.77 V, 0 C). It holds
about 126,000 cells and 48 SRAM macros in two hardened partitions, the front
end and four copies of the lane, joined by top-level logic in the channels
between them. The chip sees only the ports of ``brb_top``. Its outline,
set at RTL freeze, is 613.44 x 306.72 um (Budgets and Outline, section 5.3).

Ports, registers and the behaviour at the ports are defined in the interface
description. These notes give what the chip needs to place, clock, reset,
power and test the block. Figures that are not yet measured are marked so.

2 Views
=======

The views delivered with the block are listed below. ``make signoff`` builds
the GDS, the netlist, the SPEF and the partitions' LEF and Liberty views (run
T6 of the run records). The top level's own LEF and Liberty views are not
built yet.

=========  ====================================================  =========================
View       Contents                                              Corners
=========  ====================================================  =========================
GDS        Merged layout of the top level and both partitions    \-
LEF        Abstract: outline, pins, obstructions on M1 to M9     \-
Liberty    Timing model of ``brb_top``, one file for each        SS 0.63 V 100 C,
           corner                                                FF 0.77 V 0 C
Netlist    Verilog of the top level with both partitions         \-
SPEF       Extracted parasitics of each level                    one RC set
SDC        Constraints of the ``func`` and ``shift`` modes       \-
=========  ====================================================  =========================

Each Liberty file is written with only its own corner loaded and with no
driving cell on the clock port, so that the fast view carries the fast
clock-to-output. Both SRAM macros have typical-only Liberty views, derated by
10% at sign-off, so every figure that rests on them is an estimate.

3 Clocks and Latency
====================

The block's clocks are listed below. The setup uncertainty is 30 ps and the
hold uncertainty 8 ps on every clock.

===========  ======================  ==============  ==================================
Clock        ``func`` mode           ``shift`` mode  Use
===========  ======================  ==============  ==================================
``clk``      1.0 GHz                 100 MHz         Everything but the register bridge
``reg_clk``  200 MHz, asynchronous   100 MHz         Register bridge only
             to ``clk``
===========  ======================  ==============  ==================================

Port budgets are counted from the mean clock arrival at the block's registers,
not from the clock pin. Inside the block, the top level's clock tree is built to bring
every register of the top level and of the partitions to the same mean
arrival, and sign-off holds port registers within 30 ps of it. The block's
Liberty arcs include its insertion delay from ``clk`` to that mean arrival.

The chip's clock tree must therefore treat ``clk`` as a sink whose registers
are reached one mean insertion delay after the pin, and balance that arrival
with the registers of the read agent (``s_axis_*``, 650 ps) and of the
compositor (``m_axis_*``, 450 ps). Skew left between them comes out of the
chip's part of those budgets. On the routed block (run M4) the mean insertion
delay of the top's ``clk`` flip-flops is 512.8 ps at SS and 356.7 ps at FF,
and that of the ``reg_clk`` flip-flops 61.3 ps and 40.6 ps, which the host
must balance within the 2.0 ns budget of the register port.

4 Resets
========

The two resets are listed below. Their effects are defined in the interface
description, sections 4.1 to 4.5.

=============  ===============  ============  =======================================
Reset          Port             Assertion     Release
=============  ===============  ============  =======================================
Core           ``rst_n``        asynchronous  synchronous to ``clk``, two stages
Register port  ``reg_rst_n``    asynchronous  synchronous to ``reg_clk``, two stages
=============  ===============  ============  =======================================

Both clocks must run while either reset is asserted, because every flip-flop
but those of the synchronizers resets synchronously, and the core reset also
resets the register bridge in the ``reg_clk`` domain. At power-up both resets
are asserted, and they may be released in either order. ``s_axis_tready``
rises within 16 ``clk`` cycles after ``rst_n`` rises. Each reset can also be
asserted alone in operation.

The specification gives no minimum assertion time yet. The testbench holds
``rst_n`` low for 20 ``clk`` cycles and ``reg_rst_n`` for 4 ``reg_clk``
cycles, and the chip should use no shorter pulses. With ``test_mode`` at 1 the
reset synchronizers are bypassed, and the reset ports act directly.

5 Streams
=========

Each lane accepts a new tile only after it has filled and blended the one
before, and the read stream has one ``s_axis_tready`` for all four lanes, so
a beat for a lane that is not ready stalls the whole stream. The effect of the
order in which the read agent sends beats is listed below.

=============================================  ==========================================
Order of ``s_axis_tdest``                      Result
=============================================  ==========================================
0, 1, 2, 3, 0, 1, ... one beat to each lane    Full rate, about 1.17 output pixels a
                                               clock at four levels (specification 5.6,
                                               an estimate until the bench measures it)
Any other order                                Processed correctly, at a lower rate
=============================================  ==========================================

A tile cut by a core reset is lost, and the agent sends it again from its
first beat (interface 2.3). On the output stream, beats of different lanes
interleave, and ``m_axis_tid`` names the lane of each beat. The compositor
must separate the lanes by ``m_axis_tid``.

6 Register Port
===============

The register port is a four-phase handshake in the ``reg_clk`` domain
(interface 2.5), with 2.0 ns input and output delays. The host drives
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from ``reg_clk``
registers and samples ``reg_ack`` and ``reg_rdata`` on rising edges. An
access takes about six ``reg_clk`` cycles. Every request is acknowledged
once, also across a core reset (interface 4.3). After a register-port reset
the host repeats any access that was not acknowledged (interface 4.2).

7 Scan
======

The block has 24 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both
clocks run at 100 MHz. The scan ports have 40% of the 10 ns period as input
and output delay. ``test_mode`` is static, and ``scan_en`` opens every clock
gate. The chains are listed below, with the lengths that the scan shift
simulation measured on the placed levels (``make scan-shift``).

============  =========================================  ===========  =====================
Bits          Chains                                     Clock        Length (flip-flops)
============  =========================================  ===========  =====================
3 to 0        Front end                                  ``clk``      1,468, 1,469 x 3
7 to 4        Lane 0                                     ``clk``      1,618 x 3, 1,619
11 to 8       Lane 1                                     ``clk``      1,618 x 3, 1,619
15 to 12      Lane 2                                     ``clk``      1,618 x 3, 1,619
19 to 16      Lane 3                                     ``clk``      1,618 x 3, 1,619
22 to 20      Top level                                  ``clk``      1,013, 1,013, 1,014
23            Top level, the ``reg_clk`` flip-flops      ``reg_clk``  72
============  =========================================  ===========  =====================

No chain changes clock, so no chain has a lock-up latch. Chains are stitched
by location after placement, so the lengths change with each layout. The kit's scan flip-flop has only an inverted output, so
data can invert from cell to cell along a chain.

8 Power and IR Drop
===================

The supplies are ``VDD`` and ``VSS``. The static IR-drop limit is 2.5% of the
supply on each rail, counted from the block's supply feed points. Because the
drops of the levels add, it is shared as 1.5% for the top level and 1.0% for
each partition. The drop in the chip's grid, bumps and package up to those
feed points is outside this limit.

The block's analysis models a supply bump every 50 um on each rail, fed into
the block's M9 straps under the bump. The chip must feed the M9 straps at
that pitch or closer. The macro power counted in the analysis is listed
below. The block's total power comes from the activity of the sustained
workload, 261.5 mW at TT in run T6, of which 256.1 mW is the partitions'
(their macros included). The static drop there is 1.29% of the supply at
the top level (run T6), 0.66% in the lane and 0.44% in the front end (runs
R3 and F2).

======================  =====  ============  ==========
Macro                   Count  Each (mW)     Total (mW)
======================  =====  ============  ==========
``fakeram_256x128``     44     1.2           52.8
``fakeregfile_128x64``  4      0.5           2.0
======================  =====  ============  ==========

9 Pins and Layers
=================

The pin sides are listed below. They face the block's neighbours: the read
agent, which sits across the die, on the west, and the compositor on the east.

===================  ================================================  ============
Interface            Ports                                             Edge
===================  ================================================  ============
Core clock, reset    ``clk``, ``rst_n``                                north, centre
Read stream          ``s_axis_*``                                      west
Output stream        ``m_axis_*``                                      east
Register port        ``reg_*``                                         north
Test                 ``test_mode``, ``scan_en``, ``scan_in``,           south
                     ``scan_out``
Supplies             ``VDD``, ``VSS``                                  M9 straps
===================  ================================================  ============

The partitions route up to M6. The top level routes signals up to M7 and uses
M8 and M9 for its power mesh, which covers the whole outline, so the chip
routes no signal across the block.
