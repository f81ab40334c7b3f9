..
   ----------------------------------------------------------------------------
   synthesis.rst  First syntheses and the pyramid depth
   ----------------------------------------------------------------------------

=========================================
Runs S1 and S2: First Syntheses and Depth
=========================================

The pyramid depth was to be set from the first synthesis, within 3 to 5
levels, to bring the whole unit nearest the estimate of 126,000 cells.

S1 synthesized each partition alone at SS with 1.0 ns, RVT and LVT cells and
registers kept. The counts are listed below.

=============  =======  =======  =======
Level          3        4        5
=============  =======  =======  =======
Lane           37,563   42,449   42,834
Front end      17,750   17,750   17,750
Top logic      9,273    9,273    9,273
Whole unit     177,275  196,819  198,359
=============  =======  =======  =======

Three levels come nearest the estimate, so ``PYRAMID_LEVELS`` is 3. The lane is
larger than its estimate of 24,000 because of its arithmetic: the pull-sum
unit of 16 products (about 6,200 cells), the pipelined rounded divider (about
5,000), the tile mean, two fill units and the blend unit come to about 20,900
cells, and the row store of the level above, the queues and the capture
registers take most of the rest. At 5 levels the lane missed 1.0 ns by 120 ps
in the first stage of the pull sum, and at 3 and 4 levels it met by a few
picoseconds, all by the synthesis tool's own estimate of the layout.

S2 is the synthesis inside the flow (``make synth``) at 3 levels.

=============  ======  =========  ==========  ================
Level          Cells   Registers  Area (um2)  Clock gates
=============  ======  =========  ==========  ================
Lane           35,336  6,473      20,208      3
Front end      17,068  5,875      4,046       58
Top logic      9,278   3,124      \-          9
=============  ======  =========  ==========  ================

The lane's area includes its eleven macros (15,450 um2). The whole unit is
4 x 35,336 + 17,068 + 9,278 = 167,690 cells, 1.33 times the estimate. The
lane's cell limit is 48,000 and the front end's 40,000, so both are within
their limits. No cell was added or removed to approach the estimate.

With three levels the lane takes 7,751 cycles a tile in the bench (run B2),
against 7,680 in the specification's budget, and the unit gives 1.189 output
pixels a clock.

Run S3: Frozen RTL
==================

S3 is the flow's synthesis of the frozen RTL, from which the outline was set
(Budgets and Outline, section 5). Cell areas leave the macros out, which are
counted at their outlines: 15,449 um2 in a lane and 1,124 um2 in the front
end.

=============  ======  =========  ===============  ================
Level          Cells   Registers  Cell area (um2)  Area at 52% (um2)
=============  ======  =========  ===============  ================
Lane           34,520  6,473      5,004            39,334
Front end      17,084  5,875      2,950            7,833
Top logic      9,284   3,124      1,562            3,005
=============  ======  =========  ===============  ================

The whole unit is 4 x 34,520 + 17,084 + 9,284 = 164,448 cells, 1.31 times the
estimate. The lane has 816 fewer cells than in S2, although its logic did
not change in between. The cause was not looked into. The front end lost its
eight unread read-stream inputs and has 16 more cells.

