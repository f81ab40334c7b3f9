..
   ----------------------------------------------------------------------------
   bench.rst  The bench on the RTL and the output rate
   ----------------------------------------------------------------------------

=========================================
Runs B1 and B2: Bench and the Output Rate
=========================================

The bench (``tb/brb_tb.sv``) was run by the sign-off command's bench check,
``signoff run signoff/brb_top.toml --only bench``, on the RTL in Verilator.

========  =======  =====  ================  ============  ==========
Run       Levels   Runs   Pixels a clock    Cycles/tile   Result
========  =======  =====  ================  ============  ==========
B1        4        10     1.1719            7,864         pass
B2        3        11     1.189             7,751         pass
========  =======  =====  ================  ============  ==========

The goal is at least 1.15 output pixels a clock. The rate is measured in the
workload run (three tiles a lane, lanes served in turn), per lane from the
first output beat of its second tile to that of its last tile. B2 added the
``rounding`` case and a check that each lane stream takes one pixel a clock
while it lands (see the mutants record), and took 48 s including the build.

The lane's own bench, run while the lane was written, measured the phases at
full input and output rate:

======  =====  =====  ====  =====  =====  =====
Levels  Land   Drain  Mean  Fill   Blend  Total
======  =====  =====  ====  =====  =====  =====
3       4,096  31     20    1,286  2,318  7,749
4       4,096  45     20    1,384  2,319  7,862
5       4,096  59     20    1,410  2,320  7,903
======  =====  =====  ====  =====  =====  =====

The fill and blend phases are within 14 cycles of the specification's
schedule. The upper-level queue of the lane never held more than 2 of its 4
entries in these runs; that depth is measured, not proved.

What the bench does not run: scan and ``test_mode``, and netlists (the
sign-off gate-level check is not run yet).
