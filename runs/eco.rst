..
   ----------------------------------------------------------------------------
   eco.rst  Release 1.2: the FRAME_ERRORS ECO of the top level
   ----------------------------------------------------------------------------

=====================================
Release 1.2 ECO of the Top Level
=====================================

1 Change
========

Runs X1 to X3. Release 1.2 adds ``FRAME_ERRORS`` at 0x1C (interface
description, section 3.4) to the routed top of release 1.1, by the ECO of the
specification, section 12. The patch in ``eco/`` adds 32 flip-flops, four
8-bit counters, to the register file and the counts to its read multiplexer.
Synthesis of the patched top gave 9,483 cells against 9,289 (``FLOW-040``
counts of the flow's synthesis). The cone comparison found 64 changed
flip-flop inputs among 4,039 ends, the 32 new flip-flops and the 32 bits of
``u_reg_bridge.read_hold``, and 2,196 ends that synthesis had only
restructured. The plan copies 319 gates and 32 flip-flops and reads 152 nets
of the start.

2 Trials
========

Runs X1, in a working build of release 1.1's design whose top is byte-identical
to the release (its DEF has the hash that release 1.1's sign-off read). Each
trial ran the stage, the flow's final report and, where listed, sign-off's
timing and layout checks. Slacks from the flow's extraction are marked
"flow", the others are sign-off's.

==================================================  =============  ==============  ====================================
Clock leaves of the new flip-flops                  Setup SS (ps)  Hold FF (ps)    Outcome
==================================================  =============  ==============  ====================================
All 32 on the leaf of the nearest flip-flop         +33.1 flow     +6.2 flow       not signed off
At most 16 a leaf, flip-flop by flip-flop           +32.7 flow     +7.3 flow       clocks: 61.3 ps slew at TT on
                                                                                   ``read_hold[1]``, 60 allowed
At most 4 a leaf, flip-flop by flip-flop            +14.2 flow     -11.5 flow      far leaves; a gather scan path's
                                                                                   capture clock 64 ps late
At most 8 a leaf, flip-flop by flip-flop            +16.9 flow     +6.7 flow       clocks: 208.2 ps slew at TT on
                                                                                   ``frame_count[9]``, 16 pins over
One leaf a counter, its flip-flops among the        +33.8 flow,    +6.4 flow,      every layout and timing check
leaf's own                                          +25.2          +6.9            passes (run X2)
==================================================  =============  ==============  ====================================

Taken flip-flop by flip-flop, a counter's bits fell on two leaves, so its
carry path ran between arrivals 25 ps apart (+16.9 ps, with a hold buffer on
a count input), and a leaf that took flip-flops placed 50 um and more from its
own sinks drew a long clock wire (208 ps of slew). The fix is the stage's
rule: the bits of one counter share a leaf, and they are placed among that
leaf's flip-flops before the gates follow them. The first sign-off trial also
failed parasitics, power and IR drop on 67 nets: the new flip-flops' names
were written without the escaped brackets that the database holds, so the
DEF's connections did not meet. The plan now writes names as the database
holds them.

3 Sign-off of the ECO
=====================

Run X3 is the ECO of the release build (section 5). Its verdict line is
listed below, with the released top's.

::

   SIGNOFF OPEN brb_top (not signed off): 28 passed; open: levels
   SIGNOFF OPEN brb_top_eco (not signed off): 29 passed; open: levels

The ECO's only open item is the levels check, which takes the lane's verdict,
as it does for the released top. The figures of the ECO are listed below
against release 1.1's top (run T15).

==============================  ================  ================
Figure                          Release 1.1, T15  Release 1.2, X3
==============================  ================  ================
Cells added                     \-                401
Cells moved, resized, removed   \-                0, 0, 0
Nets rerouted                   \-                852
Setup at SS (ps)                +23.0             +25.2
Hold at FF (ps)                 +9.4              +6.9
Clock slew at TT (ps)           37.4              38.0
Static IR drop                  1.30%             1.30%
Power at TT (mW)                262.0             262.0
Routed cells                    15,522            15,923
Wire length (um)                258,468           277,070
Router, DRC, LVS                0, 0, pass        0, 0, pass
Lines, branches covered         98.96, 97.60      98.97, 97.63
Mutants, all and control        27, 17            27, 17
==============================  ================  ================

The ECO's goals are 587 cells added at most, none moved and 1,078 nets
rerouted at most (specification, section 12.2). The 401 added cells are the
plan's 351 and 50 buffers of the slew repair on the new nets; fill cells are
not counted. Of the 852 rerouted nets, 401 are new,
186 of the start changed their pins and 265 only their wires, as the router
made room (counted against the start's DEF). The frozen check passes on
ports, pins, pin order, outline, placement and clock tree, whose only change
is the 32 new sinks that ``frozen.except`` lists. ``make eco-assembly`` finds
both partitions equal, cell for cell, in the ECO's and the released
assembly, and the partition GDS files have the hashes that both sign-off runs
read. A GDS file carries the time at which it was written, so two builds of
the same partition differ in those bytes alone. ``scripts/assembly_check.py``
run by hand on the ECO's assembly of the release build with release 1.1's own
partition files (the files whose hashes, 2a36aeee and 5273aa45, release 1.1's
sign-off read) found both partitions equal cell for cell as well.

Hold at FF fell by 2.5 ps on the read-stream inputs of the front end. The
router moved three clock nets besides the four leaves of the counters, among
them a trunk toward the west, and new wires beside the front end's clock
branch added 2 fF to two of its nets: its clock pin is 3.4 ps later at FF.
The reference register of the port budgets also changed, as the mean arrival
moved with the 32 new flip-flops (283.4 to 284.3 ps at FF). The path is the
same as in release 1.1 and meets with +6.9 ps.

4 Flat Timing and Scan
======================

Run L10. ``make flat-timing-eco`` read the ECO's top with the released
partitions. It met at both corners with no port miss.

==========  ===================  ===================
Class       Setup at SS (ps)     Hold at FF (ps)
            L8, release 1.1      L8, release 1.1
            / L10, ECO           / L10, ECO
==========  ===================  ===================
inside      +27.9 / +27.9        +13.5 / +13.5
hop         +104.5 / +85.9       +90.6 / +89.7
port        +30.0 / +31.7        +12.1 / +11.3
top         +75.5 / +52.9        +12.2 / +12.2
==========  ===================  ===================

The top class's worst setup path is now the read path from the bridge's
command index through the new multiplexer into ``read_hold``. ``make
scan-shift-eco`` shifted every one of the 24 chains of the ECO's netlist. The
32 count flip-flops are on no chain, so scan does not test the counters.

5 Release Build
===============

The figures of sections 3 and 4 are those of the release build, given with
its commit and time in ``runs/release.rst``, section 3.

6 Open
======

- The count flip-flops are outside the scan chains.
- The read register's old multiplexer stays in the layout, unread (the stage
  removes no cell of the start).
- The front end's read-stream inputs lost 2.5 ps of hold margin at FF to the
  router's changes near its clock branch; no step holds the released clock
  wires.
- Sign-off's DRC deck runs on a sample of the die's windows; the ECO's north
  channel was not singled out.
