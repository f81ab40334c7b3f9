..
   ----------------------------------------------------------------------------
   placement.rst  First placement of every level
   ----------------------------------------------------------------------------

======================================
Runs P1 to P3: Placement of Each Level
======================================

Each level was synthesized, floorplanned and placed at 3 pyramid levels with
``make place-LEVEL``, and timed at SS by ``make timing-LEVEL`` with 5% derates
on cells and nets, 10% on the typical-only macros, 30 ps setup uncertainty,
scan flip-flops, clock gates, ideal clocks and estimated wires. The target was
a worst slack no worse than -50 ps (5% of the period).

=====  =================  ================  ===========  ========  ========  ===========
Run    Level              Core (um)         Utilization  WNS (ps)  TNS (ps)  SLVT share
=====  =================  ================  ===========  ========  ========  ===========
P1     lane               149.15 x 264.60   54.4%        -18.6     -23.9     10.3%
P2     front end          29.43 x 264.60    60.7%        -13.9     -48.1     11.7%
P3     top, budget views  581.04 x 290.52   \-           +12.3     0         \-
=====  =================  ================  ===========  ========  ========  ===========

The lane's worst path runs from the divider's output into the tile mean's
product register (``u_pull_upper.u_mean.product_q[3][27]``), through a
multiply-add of 22 cells, and arrives at 946.9 ps against 928.2 ps:

::

   worst slack max -18.60
   tns max -23.93
   u_pull_upper.u_mean.product_q[3][27]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  928.24  946.85  -18.60 (VIOLATED)
   u_pull_upper.u_mean.product_q[3][26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.52  934.85   -5.33 (VIOLATED)
   u_land.u_pull_sum.g_channel[1].part_q[1][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  928.99  925.20    3.78 (MET)

The front end's worst path runs from the radius gain's tile copy into the
radius product, through 26 cells of which 18 are chained full adders. An
earlier lane placement had its worst path from the reset port register,
which sat at its pin 180 um from the logic, through 14 levels of reset
fan-out. The port-register step of the flow, which moves each port register
next to its pin and hands its other loads to a buffer beside it, took that
netlist from -43/-77 ps to 0/0 ps before later RTL changes.

The top was placed with budget views of the partitions: each partition port
keeps 150 ps inside the partition, and the read-stream ports 270 ps. Its worst
path is ``s_axis_tready``, 307.7 ps against the 320 ps that the 650 ps output
budget leaves; the next are the read-stream inputs into the front end with 28
ps to spare. The longest hop, the dispatch bus to lane 3, has 297 ps to
spare.

::

   s_axis_tready (output)                320.00  307.72   12.28 (MET)
   u_frontend/s_axis_tdest[1] (brb_frontend)  700.00  671.77   28.23 (MET)

The lane's outline (150.2 x 265.7 um) and the front end's (30.5 x 265.7 um)
follow from 52% utilization of their current syntheses. With those sizes the
top needs a 679 x 288 um die, which is not 2:1, or channels wider than 12 um.
The top was therefore placed on a 581.04 x 290.52 um die with partition views
of the plan's sizes. The outline is settled at RTL freeze.

Not run: clock trees, routing, hold at FF, IR drop, DRC and LVS.
