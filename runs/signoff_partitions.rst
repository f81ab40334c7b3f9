..
   ----------------------------------------------------------------------------
   signoff_partitions.rst  Whole sign-off runs of the partitions at freeze
   ----------------------------------------------------------------------------

======================================================
Runs R2 and F1: Partitions at the First Frozen Outline
======================================================

1 Runs
======

After the changes that the lane's first run (R1) asked for, both partitions
were taken from the frozen RTL to GDS at the first frozen outline (lane
138.51 x 282.96 um, front end 28.728 x 282.96 um) and through a whole run of
``signoff run`` each: R2 on the lane (11 min 40 s) and F1 on the front end.
The changes ahead of them were:

* ``test_mode`` left the partitions' ports, since no logic of theirs read it.
* Each macro clock pin got a leaf buffer of its own, where R1 had hung it on
  a leaf net of the flip-flops and pushed their clock slew to 82 ps.
* Inputs from another partition got a minimum budget of 50 ps (Budgets and
  Outline, section 4.3). In R1 the input port registers missed hold by 17 ps
  at FF, and with 0 ps the lane's flow found 93 of them still short after its
  hold repair, which had taken their setup slack at SS (7 ps left after two
  BUFx4 of 41 ps each). The 5% derates on the clock of the reference register
  and of the port register open a gap of about 39 ps at SS and 25 ps at FF.

The figures below come from the two reports.

====================================  ===================  ===================  ==========
Figure                                Lane (R2)            Front end (F1)       Limit
====================================  ===================  ===================  ==========
Setup slack, worst mode and corner    +21.9 ps             +18.9 ps             0
Hold slack, worst mode and corner     +8.3 ps (FF)         +8.7 ps (FF)         0
Clock latency, skew, slew (ps)        256.5, 36.8, 33.4    275.9, 23.3, 32.0    slew 60
Router violations, DRC markers        0, 0                 0, 0                 0
Static IR drop                        0.66%                0.41%                1.0%
Power, workload                       56.7 mW              30.7 mW              \-
Lines, branches covered               98.3%, 96.3%         100%, 100%           90%, 90%
Mutants, all and control              25/30, 15/20         27/30, 19/20         26, 14
====================================  ===================  ===================  ==========

2 Failures
==========

R2 failed only on the pending rows that no longer failed (structure, slack
and clocks, since removed), and left the mutants and the record open. The
mutants caught 25 of 30 while other runs loaded the machine. Of the five
survivors, four sit in logic that three pyramid levels never reach or that
only reset reaches (runs M2b and the mutants record), and the proofs that
would set them aside ran out of time.

F1 failed three checks:

::

   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[184], ...
   fail synth/case=workload,figures: fails from seed1, seed2, seed3, ones: %Error: brb_lane_memory.sv:248:
        Assertion failed in brb_tb.dut.u_lane0.u_memory
   error run: runs/signoff.csv has no row for brb_frontend

The read-stream bits 191 to 184 carry no pixel. The front end's port now has
the 184 pixel bits alone, and the top's sign-off allows the eight unused
inputs of its 192-bit port. The gate-level runs simulate the lanes' RTL
around the front end's netlist from random and all-ones starts, and the lane
checked its one-hot macro reads in the first cycle, before the reset had
reached it. Every RTL assertion now starts at its module's first reset,
through a variable that only the assertions read. With that, the front end's
gate-level simulation passed 22 of 22 runs (``--only gatesim``).

3 Outline
=========

The utilization of R2 counted the macros at their Liberty area (1,376 um2 a
``fakeram_256x128``), and the lane then started at 52.8% of its core by their
outlines (1,404 um2), as the level metrics showed. The outline was set again
with the outlines (Budgets and Outline, section 5), which made the partitions
285.12 um tall and the die 613.44 x 306.72 um. R2 and F1 stand for the
earlier outline only.

Not run here: the top's back end, flat timing and the record.
