..
   ----------------------------------------------------------------------------
   power.rst  Power of release 1.4 and the measures of release 1.5
   ----------------------------------------------------------------------------

==========================================================
Runs W1 to W3: Power of Release 1.4 and Release 1.5's Plan
==========================================================

Release 1.4 draws 260.8 mW at TT on the sustained workload. Release 1.5 must
bring the unit to 234.7 mW or less, with budgets of 49.8 mW for each lane,
30.0 mW for the front end and 5.5 mW for the top-level logic. Release 1.4's
RTL is the frozen RTL with the framing error counts and the error mask
patched into the top's register file, as commit 8b8bff8 builds it. It was
measured in three runs:

- W1, ``make activity`` on that patched copy with release 1.4's bench, whose
  workload run (``+case=workload +figures``) has 24,019 clock cycles after
  the reset is released: the change share of every register, the open share
  of every clock gate and the enable share of every macro,
- W2, ``make register-compare`` of that patched copy against the sources
  into which both patches are folded, with the bench of release 1.5, and its
  self-test,
- W3, sign-off's power check of release 1.4's layouts rebuilt from commit
  8b8bff8 (``signoff run signoff/LEVEL.toml --only power``, the ECO's top
  with ``signoff/brb_top_eco.toml`` of that commit), summed by unit and group
  with ``make power-units-LEVEL``, and ``make power-estimate-LEVEL`` on the
  same layouts,

The workload run of release 1.5's bench has 24,059 cycles and one more
register access. On the folded sources it moves every share below by at most
0.1 of a percentage point.

1 Power by Level
================

The power of each level in run W3 is given below in mW, split as sign-off
splits it. A partition's figures hold its macros. The top's figures are its
own logic, without the partitions, which its full sign-off adds from their
own runs.

==================  ======  ========  =========  =======  ==========  =============  ======  =====
Level               Total   Internal  Switching  Leakage  Sequential  Combinational  Macro   Clock
==================  ======  ========  =========  =======  ==========  =============  ======  =====
Lane, each          56.32   37.69     3.93       1.50     6.26        2.40           44.28   3.39
Front end           30.94   26.02     2.34       0.58     2.94        1.68           24.06   2.25
Top-level logic     4.61    2.92      1.66       0.02     1.61        0.91           0.00    2.08
Unit                260.81  179.68    19.73      6.60     29.58       12.17          201.18  17.88
==================  ======  ========  =========  =======  ==========  =============  ======  =====

The internal, switching and leakage figures add up to the total, as do the
sequential, combinational, macro and clock figures. The macros draw 201.2 of
the unit's 260.8 mW, and the logic about 60 mW. The architecture's figure of
about 206 mW of logic counted the macros at the 54.8 mW that sign-off adds
for them, but their Liberty views charge every clock edge as well (section
4), which is 146.4 mW more.

2 Clock Gates
=============

The design holds 79 clock gates, made from 16 gate instances of the RTL. Their
open share is the number of rising edges of the gated clock over the clock
cycles, and every copy of a gate gave the same share. The flip-flops are those
clocked directly by one copy.

=====================================================  ======  ==========  ==========
Gate                                                   Copies  Flip-flops  Open share
=====================================================  ======  ==========  ==========
``u_laneN.u_land_gate``                                4       2,098       54.7%
``u_laneN.u_fill_gate``                                4       113         16.3%
``u_laneN.u_blend_gate``                               4       603         29.0%
``u_frontend.u_receive.u_entry0_gate``                 1       187         44.0%
``u_frontend.u_receive.u_entry1_gate``                 1       187         25.6%
``g_stream[i].u_stream.u_beat_buffer.u_entry0_gate``   4       185         6.4%
``g_stream[i].u_stream.u_beat_buffer.u_entry1_gate``   4       185         6.4%
``g_stream[i].u_stream.u_sequence.u_slot_gate``        4       59          52.0%
``g_stream[i].u_stream.u_sequence.u_tile_gate``        4       64          0.03%
``g_stream[i].u_stream.u_dilate.u_window_gate``        4       145         52.0%
``g_stream[i].u_stream.u_dilate.u_dilated_gate``       4       65          51.2%
``g_stream[i].u_stream.u_weight.u_product_gate``       4       193         51.2%
``g_stream[i].u_stream.u_dispatch.g_entry[j].u_gate``  24      60          8.5%
``g_stream[i].u_stream.u_dispatch.u_dispatch_gate``    4       60          51.2%
``u_gather.g_lane[i].u_gather_lane.u_gate``            4       611         28.8%
``u_reg_file.g_config_gate[i].u_gate``                 5       16 to 30    0.02%
=====================================================  ======  ==========  ==========

A lane holds 6,608 flip-flop bits in its RTL, of which 3,794 are on the
ungated clock. Synthesis keeps 6,473 of them. The lane's units are listed
below with their flip-flops, those on the ungated clock and the mean change
share weighted by bits.

=======================  ==========  =======  ============
Unit                     Flip-flops  Ungated  Change share
=======================  ==========  =======  ============
``u_land.u_pull_sum``    344         344      13.5%
``u_land.u_divider``     1,108       1,108    24.8%
``u_land``               665         23       28.3%
``u_pull_upper.u_mean``  289         289      7.6%
``u_pull_upper``         1,470       14       3.8%
``u_fill_ctrl``          599         486      11.4%
``u_blend_ctrl``         797         503      24.6%
``u_input``              491         491      50.6%
``u_memory``             395         395      17.9%
``u_output``             332         23       26.5%
``u_phase``              25          25       24.6%
``brb_lane``             93          93       33.0%
=======================  ==========  =======  ============

3 Register Groups
=================

The register groups with the largest product of bits and change share are
listed below, with the copies of the lanes, lane streams and gather lanes
taken together. A change share counts the cycles in which any bit of the
group changes.

=================================================================  ======  =====  ======  ============  ============================
Register group                                                     Copies  Bits   Share   Bits x share  Clock
=================================================================  ======  =====  ======  ============  ============================
``u_laneN.u_input.entry``                                          4       480    51.2%   982.3         ``clk``
``u_laneN.u_output.entry``                                         4       279    27.6%   307.7         blend gate
``u_gather.g_lane[i].u_gather_lane.buffer_data``                   4       240    27.5%   263.6         gather gate
``u_laneN.u_land.level0_wdata``                                    4       128    51.1%   261.9         land gate
``u_laneN.u_blend_ctrl.u_blend.level_color_q``                     4       144    39.6%   228.3         ``clk``
``u_laneN.u_land.u_divider.g_channel[3].work_q``                   4       248    21.5%   213.6         ``clk``
``u_laneN.u_land.u_divider.g_channel[0].work_q``                   4       162    28.2%   182.5         ``clk``
``u_laneN.u_land.u_divider.g_channel[1].work_q``                   4       162    28.2%   182.5         ``clk``
``u_laneN.u_land.u_divider.g_channel[2].work_q``                   4       162    28.2%   182.5         ``clk``
``u_laneN.u_land.pull_group``                                      4       256    15.9%   163.2         land gate
``g_stream[i].u_stream.u_weight.radius_product``                   4       80     49.8%   159.4         product gate
``u_laneN.u_land.u_divider.tag_q``                                 4       117    31.2%   145.9         ``clk``
``u_laneN.u_memory.level0_capture``                                4       128    27.2%   139.2         ``clk``
``u_gather.g_lane[i].u_gather_lane.assembly_data``                 4       120    26.8%   128.7         gather gate
``u_laneN.u_pull_upper.queue_entry``                               4       1,024  3.1%    128.1         land gate
``u_laneN.in_data_q``                                              4       60     51.1%   122.7         ``clk``
``g_stream[i].u_stream.u_dispatch.dispatch_data``                  4       60     51.1%   122.7         dispatch gate
``u_laneN.u_land.stage_data``                                      4       58     51.1%   118.7         land gate
``u_laneN.u_blend_ctrl.u_blend.u_fill.filled_channel``             4       64     43.8%   112.1         ``clk``
``g_stream[i].u_stream.u_weight.weight_product``                   4       80     34.4%   110.1         product gate
``u_laneN.u_blend_ctrl.stage_color``                               4       108    20.2%   87.3          blend gate
``u_laneN.u_land.group_tag``                                       4       39     51.2%   79.8          land gate
``u_laneN.u_memory.level1_capture``                                4       128    15.6%   79.6          ``clk``
``u_laneN.u_land.u_pull_sum.sum_q``                                4       120    14.6%   70.2          ``clk``
``u_gather.g_lane[i].u_gather_lane.queue_data``                    4       240    6.9%    66.0          gather gate
``u_laneN.u_pull_upper.u_mean.product_q``                          4       112    14.6%   65.5          ``clk``
``u_laneN.u_land.current_pair``                                    4       128    12.8%   65.5          land gate
``u_laneN.u_land.u_divider.divisor_q``                             4       112    14.3%   64.1          ``clk``
``g_stream[i].u_stream.u_sequence.slot_color``                     4       30     51.9%   62.3          slot gate
``g_stream[i].u_stream.u_weight.product_color``                    4       30     51.1%   61.4          product gate
=================================================================  ======  =====  ======  ============  ============================

4 Macros
========

The share of clock cycles in which each macro's enable is high is listed
below. Both macros' Liberty views give 1.345 pJ to every edge of each clock
pin, whether the macro is enabled or not, which is 2.69 mW a clock pin at
1.0 GHz. The lane's macros draw 2.83 mW each in the workload and the front
end's 5.52 mW, and sign-off adds 1.2 and 0.5 mW to them.

=======================================  ===========  ============  ===========
Macro                                    Enable       Enable share  Write share
=======================================  ===========  ============  ===========
``u_memory.u_level0_bank0``, 2, 4, 6     ``ce_in``    8.2%          3.2%
``u_memory.u_level0_bank1``, 3, 5, 7     ``ce_in``    5.0%          3.2%
``u_memory.u_level1_bank0``              ``ce_in``    16.4%         6.4%
``u_memory.u_level1_bank1``              ``ce_in``    13.2%         6.4%
``u_memory.u_upper_levels``              ``ce_in``    11.6%         3.2%
``g_stream[i].u_stream.u_row_store``     ``ren_in``   51.2%         51.2%
=======================================  ===========  ============  ===========

5 Power by Unit
===============

Sign-off's power check of the rebuilt lane gave 56.32 mW. Its instance powers
add up by unit as below, and their sums by group equal the check's totals to
0.1 uW (``make power-units-brb_lane``). The macros' power includes the 1.2 mW
that sign-off adds to each.

=======================  ======  ==========  =============  =====  =====  =====  ======
Unit                     Cells   Sequential  Combinational  Macro  Clock  Total  Share
=======================  ======  ==========  =============  =====  =====  =====  ======
``u_land.u_pull_sum``     6,360        0.43           0.30   0.00   0.00   0.73    1.3%
``u_land.u_divider``      6,053        1.36           0.20   0.00   0.00   1.56    2.8%
``u_land``                3,703        0.54           0.47   0.00   0.00   1.01    1.8%
``u_pull_upper.u_mean``   3,282        0.34           0.09   0.00   0.00   0.43    0.8%
``u_pull_upper``          5,473        0.93           0.14   0.00   0.00   1.08    1.9%
``u_fill_ctrl``           4,627        0.56           0.19   0.00   0.00   0.76    1.3%
``u_blend_ctrl``          4,802        0.74           0.37   0.00   0.00   1.11    2.0%
``u_input``               1,861        0.57           0.08   0.00   0.00   0.66    1.2%
``u_memory``              4,097        0.48           0.49  44.28   0.00  45.25   80.3%
``u_output``              1,097        0.14           0.05   0.00   0.00   0.19    0.3%
``u_phase``                 138        0.03           0.00   0.00   0.00   0.03    0.1%
``brb_lane``                400        0.12           0.01   0.00   0.00   0.14    0.2%
Spare cells                 949        0.00           0.00   0.00   0.00   0.00    0.0%
Clock gates                   3        0.00           0.00   0.00   0.00   0.00    0.0%
Clock tree buffers          216        0.00           0.00   0.00   3.38   3.38    6.0%
Total                    43,061        6.26           2.39  44.28   3.39  56.32  100.0%
=======================  ======  ==========  =============  =====  =====  =====  ======

The front end's check gave 30.94 mW, by its first-level instances as below.
Its lane streams draw 6.90 to 7.16 mW each, 6.02 mW of which is the stream's
register file.

==================  ======  ==========  =============  =====  =====  =====  ======
Unit                Cells   Sequential  Combinational  Macro  Clock  Total  Share
==================  ======  ==========  =============  =====  =====  =====  ======
``g_stream[0]``      5,545        0.63           0.52   6.02   0.00   7.16   23.2%
``g_stream[1]``      5,239        0.62           0.28   6.01   0.00   6.92   22.4%
``g_stream[2]``      5,049        0.63           0.26   6.02   0.00   6.90   22.3%
``g_stream[3]``      4,973        0.68           0.28   6.02   0.00   6.98   22.5%
``u_receive``        1,428        0.30           0.28   0.00   0.00   0.58    1.9%
``brb_frontend``       670        0.08           0.06   0.00   0.00   0.14    0.4%
Spare cells            364        0.00           0.00   0.00   0.00   0.00    0.0%
Clock gates             58        0.00           0.00   0.00   0.05   0.05    0.2%
Clock tree buffers     370        0.00           0.00   0.00   2.21   2.21    7.1%
Total               23,696        2.94           1.68  24.06   2.25  30.94  100.0%
==================  ======  ==========  =============  =====  =====  =====  ======

The top's own logic drew 4.61 mW, by its first-level instances as below.
The sum moves 0.01 mW from the clock group to the combinational one against
sign-off's split, since the sum counts the buffers on the partitions' clock
pins with the logic.

==================  ======  ==========  =============  =====  =====  =====  ======
Unit                Cells   Sequential  Combinational  Macro  Clock  Total  Share
==================  ======  ==========  =============  =====  =====  =====  ======
``u_gather``        11,135        1.49           0.53   0.00   0.00   2.02   43.9%
``u_reg_bridge``       577        0.06           0.01   0.00   0.00   0.07    1.5%
``u_reg_file``         567        0.05           0.00   0.00   0.00   0.05    1.1%
``u_reset``             75        0.01           0.00   0.00   0.00   0.02    0.3%
``brb_top``          2,572        0.00           0.38   0.00   0.00   0.38    8.1%
Unassigned              18        0.00           0.00   0.00   0.00   0.00    0.0%
Spare cells          1,118        0.00           0.00   0.00   0.00   0.00    0.0%
Clock gates              9        0.00           0.00   0.00   0.01   0.01    0.1%
Clock tree buffers     189        0.00           0.00   0.00   2.07   2.07   44.9%
Total               16,260        1.61           0.92   0.00   2.07   4.61  100.0%
==================  ======  ==========  =============  =====  =====  =====  ======

6 Estimate Before Routing
=========================

``make power-estimate-brb_lane`` writes the netlist of a stage's database,
runs the workload with the lane as that netlist, traces ``dut.u_lane0`` and
reads the trace into a power run at TT with wires estimated from placement.
On the rebuilt lane it gave the figures below against sign-off's 56.32 mW,
with the added macro power counted as sign-off counts it.

=========  ========  =====  ==========  =============  =====  ==========
Stage      Total     Clock  Sequential  Combinational  Macro  Difference
=========  ========  =====  ==========  =============  =====  ==========
3_place    53.25     0.32   6.39        2.27           44.28  -3.06 mW
4_cts      56.39     3.45   6.28        2.38           44.28  +0.07 mW
6_final    56.42     3.47   6.26        2.42           44.28  +0.10 mW
Sign-off   56.32     3.39   6.26        2.39           44.28
=========  ========  =====  ==========  =============  =====  ==========

On the final layout the estimate is 0.10 mW (0.2%) above sign-off, with 2.8%
more switching power from the estimated wires. On the front end's final
layout it gave 31.00 mW against sign-off's 30.94 mW (+0.2%), again with 2.9%
more switching power. Before the clock tree the lane's estimate is
3.06 mW low, almost all of it the tree that is not yet built, so a gating
measure is judged from placement by its sequential and combinational power,
and from 4_cts on as a whole.

7 Register Comparison
=====================

``make register-compare`` runs the twelve bench runs on a base tree and on
the checkout and compares every register that both hold at every rising edge
of ``clk``. With release 1.4 as the base (``COMPARE_BASE=8b8bff8`` with its
two RTL patches) against the sources into which they are folded, all 1,189
registers were equal in all twelve runs of release 1.5's bench, and no
register was in one tree alone. The twelve runs took 3 min with three jobs.

The self-test (``make register-compare-selftest``) compares the checkout with
an unchanged copy of its RTL, which passes, and with a copy whose dispatch
register in each lane stream loads every cycle, which fails on it:

::

  u_frontend.g_stream[0].u_stream.u_dispatch.dispatch_data: first at 4462.500 ns (edge 4463), ...
  u_lane0.in_data_q: first at 4463.500 ns (edge 4464), ...
  REGISTER COMPARE FAIL: 8 registers differ in value and 0 in width over 1 runs

The bench passes on that copy, since the lane reads the dispatch data only
with its valid.

8 Measures of Release 1.5
=========================

The measures are listed below in the order of their estimated saving, with
the level that they change and their cost. A saving is estimated from the
figures of sections 2 to 5: a macro clock pin saves 2.69 mW times the share
of cycles in which its enable is low, and a flip-flop moved behind a gate
saves about 1.4 uW times the share of cycles that the gate closes (its
clock pin at TT, measured on the routed lane at 1.10 uW, and its share of
the leaf wires). Isolation saves the switching of the operands that it
holds.

====  ==================================================  =========  ==========  =========================================
Step  Measure                                             Level      Saving      Cost
                                                                     (mW)
====  ==================================================  =========  ==========  =========================================
1     A clock gate on each macro clock pin, opened by     lane       27.1 each   11 gates a lane, one gate on each macro
      the macro's access enable                                                  clock, whose arrival moves later by the
                                                                                 gate's delay; the enable comes from a
                                                                                 register through one OR gate
                                                          front end  10.5        8 gates
2     A clock gate for each lane register group loaded    lane       about 5.3   about 30 gates; the hold multiplexers
      in few cycles (input buffer entries, capture                   each        of the gated groups go; the new gated
      registers, divider stages, pull sum stages, pull                           branches need their own subtrees
      queue and rows above, return buffer, tile mean)
3     Operand isolation of the tile mean                  lane       about 0.2   AND gates on the held operands
4     Front end's idle groups                             front end  none        every data group of the front end is
                                                                                 already behind a gate opened by its
                                                                                 load; its port registers load in every
                                                                                 cycle
4a    The gather's pixel buffers, assembly registers and  top        about 1.6   57 gates; the hold multiplexers go
      beat queue, and the output slice's payload, gated
      by their writes
5     Clock trees built from the gates, and the top's     every      -0.2 at     a few buffers ahead of the top's tree
      tree buffered ahead of its branches                 level      the top
6     SLVT cells only where timing needs them             every      not         slack near the setup limit
                                                          level      estimated
====  ==================================================  =========  ==========  =========================================

The plan's steps 2 to 6 reach about 5.5 mW in each lane against the 6.5 mW
that the lane's budget needs, so they fall short. Step 1, which the record
found, reaches every budget alone. The pull sum's and the divider's operands
change only in cycles that use their result (3,803 and 3,528 changes against
3,840 pulls), so isolating them would hold nothing and is left out. The
budgets against the estimates are given below in mW.

==================  ===========  ======  ==============  ===============  ======
Level               Release 1.4  Budget  After step 1    After steps 1-6  Margin
==================  ===========  ======  ==============  ===============  ======
Lane, each          56.3         49.8    29.2            23.7             26.1
Front end           30.9         30.0    20.4            20.4             9.6
Top-level logic     4.6          5.5     4.6             3.2              2.3
Unit                260.8        234.7   141.8           118.4            116.3
==================  ===========  ======  ==============  ===============  ======

9 Run W4: Macro Clock Gates
===========================

W4 built the lane and the front end from synthesis to GDS with the macro
clock gates alone (commit 6278976), judged each at placement and after the
clock tree with ``make power-estimate-LEVEL`` and ran the whole sign-off of
both. The figures are in mW.

===========  ===========  ========  ========  ========  ========
Level        Release 1.4  Placed    Tree      Sign-off  Saving
             (W3)         estimate  estimate  (W4)
===========  ===========  ========  ========  ========  ========
Lane         56.32        26.31     29.76     29.63     26.69
Front end    30.94        18.30     20.39     20.36     10.58
===========  ===========  ========  ========  ========  ========

The savings are within 0.4 mW of the estimates of section 8 (27.1 and
10.5 mW), and the estimate after the tree is within 0.13 mW of sign-off. The
placed estimate lacks the clock tree, as in section 6. Sign-off splits the
lane's 29.63 mW into 17.27 mW of macros, 3.69 mW of clock, 6.25 mW of
flip-flops and 2.41 mW of other logic, and the front end's 20.36 mW into
13.56, 2.15, 2.97 and 1.67 mW. The macros' own power fell from 44.28 to
17.27 mW in the lane and from 24.06 to 13.56 mW in the front end, and the
clock tree grew by 0.30 mW in the lane, where each gate drives one buffer.

Every other check of both levels passed, except the record of the changed
figures (power, wire length). The lane's mutants stayed at release 1.4's
25 of 30 and 15 of 20, with the same five survivors. One drawn mutant, a
macro's ``ce`` stuck at 1 at the macro pin, was set aside by rule as a
change of a macro's idle pins, and no mutant fell on a gate enable. The front end's mutants came to 26 of 30 (release 1.4: 27) and 19 of
20. Two of its four survivors are in the register file's read gate (``ren``
stuck at 1 and ``reset`` stuck at 1 in its enable): each only clocks the
register file in cycles without a read, which no port shows. The gating
check fails on such a copy (section 10.2 of the specification), but it runs
beside sign-off's mutants, not in them. Setup at SS and hold at FF were met
in both, the lane's hold at +6.9 ps (release 1.4: +13.4 ps) on a write data
input of a level-0 macro, whose clock now arrives behind its gate.

10 Run W5: Register-Group Gates of the Lane
===========================================

W5 ran sign-off's function checks and the project's gating check on a lane
RTL with the plan's steps 2 and 3: 63 gates on the input buffer entries, the
capture registers, the divider and pull sum stages, the pull queue and the
rows above, the write data, the return buffer and the tile mean, with their
hold multiplexers removed, and an isolation of the tile mean's operands.
The estimate of section 8, from the register shares of W1, is 5.3 mW a
lane. The bench passed with 7,751 cycles a tile, and the gating check passed
with every new gate and held operand within its bound. Sign-off's mutants on
that RTL caught 22 of 30 (release 1.4: 25) and
13 of 20 (release 1.4: 15). Six of the survivors are gate or isolation
enables stuck open, which change no output and were not proved equivalent,
since sign-off's prover did not run on the lane. The gating check catches
each of them, but outside sign-off.

The register-group gates would lower the lane's mutant results below
release 1.4's, which release 1.5 must keep, and the lane's budget is met
without them by 20.2 mW. They were therefore left out of the main line, with
the tile mean's isolation, and their RTL was not laid out.

The gather's gates of step 4a (56 gates on its buffer entries, assembly
slots and queue entries, and one on the output slice's payload) were also
tried on the RTL alone, after the release build had started. The bench
passed at 7,751 cycles a tile, the top's mutants stayed at 27 of 30 and 17
of 20, and the gather's own power, from its synthesized netlist on the
workload without wires or clock tree, fell from 1.83 to 0.89 mW. With every
gate forced open during the core reset, as section 5 of the specification
requires, six gather registers (each lane's ``assembly_last``,
``spare_payload`` and ``out_payload``) load their inputs in reset where
release 1.4 held them, so ``make register-compare`` fails in the five runs
with a core reset. No valid output differs, and ``m_axis_tdata`` differs
only while ``m_axis_tvalid`` is low. A variant that leaves the gather's data
gates closed in reset keeps every register equal, against the rule of
section 5. The gates are not in release 1.5, whose top-level logic draws
5.06 mW against its 5.5 mW budget without them, and that choice is left to
a later release. The trial's front end, with one gate on both clocks of
each register file, also passed the bench, the register comparison and 28
of 30 and 19 of 20 mutants.

11 Limits of the Grouping
=========================

The tables above can be wrong in the following cases:

- A register is one RTL signal. An array or a packed structure is one group
  however synthesis splits it, and a signal whose bits sit on several clocks
  is listed under one of them, with a note.
- Bits are RTL bits, so a group counts bits that synthesis drops as constant
  or unread, such as 26 of the divider's and 73 of ``u_fill_ctrl``'s.
- A change share counts a cycle once whatever the number of bits that
  change, so it is no toggle rate. A flip-flop on an ungated clock draws its
  clock power in every cycle whatever its share.
- A gate's flip-flops are those that it clocks directly; a gate behind
  another gate is not added to the first.
- Flip-flops of plain ``always`` blocks, the checks' ``reset_seen``, are left
  out (40 bits).
- Shares count ``clk`` edges after ``rst_n`` is released at the top; the
  partitions leave reset a few cycles later, and ``reg_clk`` registers count
  ``reg_clk`` edges.
- In the power tables, cells that synthesis or the layout named without a
  hierarchy go to the unit of the nearest flip-flop, macro, gate or output
  that they feed, so logic shared by two units goes whole to the nearer one.
- The front end has no unit table, so its units are its first-level
  instances.

12 Not Run
==========

The estimate was run on release 1.4's layouts only, at three stages of
the lane and the final stage of the front end. The gate-level run of the estimate is four-state from unknown, while
sign-off's runs in two states, so a net that stays unknown is counted
differently.
