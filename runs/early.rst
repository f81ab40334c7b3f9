..
   ----------------------------------------------------------------------------
   early.rst  Early sign-off of every level
   ----------------------------------------------------------------------------

====================================
Run E1: Early Sign-off of Each Level
====================================

``make early early-brb_top`` ran the sign-off command's early checks (lock,
sdc, constrained, exceptions and the tap rule, in the func, shift and capture
modes at every corner, with ideal clocks) on the lane's placed DEF, the front
end's synthesized netlist and the top's placed DEF.

=========  ======================  =======  =====  ===========  ==========  =========
Level      Input                   Lock     sdc    constrained  exceptions  placement
=========  ======================  =======  =====  ===========  ==========  =========
lane       placed DEF              pass     29/29  26/26        3/3         pass
front end  synthesized netlist     pass     29/29  26/26        3/3         N/A
top        placed DEF              pass     open   26/26        3/3         pass
=========  ======================  =======  =====  ===========  ==========  =========

The top's sdc check fails only on the derate of the partition instances:

::

   fail derate/func: u_frontend, u_lane0, u_lane1 and 2 more: derated 5%, with a
   typical view only (at least 10% each way)

The partitions' views are still the flow's budget stand-ins, one file for
every corner, so the check takes them as typical-only views. The item stands
in ``signoff/pending`` until the routed partitions are characterized at each
corner. The front end is judged on its synthesized netlist, so its taps were
not judged here; its placed DEF passes the project's floorplan check (run P2).

=====================================
Run E2: Stand-in Views at Each Corner
=====================================

The stand-ins now carry one view a corner, each with its corner's voltage and
temperature (SS 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C).
The slow view keeps the budget figures. The typical and fast views scale the
launch side of each output, the capture side of each input and the port
buffer's load slope and slews by the ratios that the port sides of section
4.2 of the budgets measured with the kit's cells at each corner. The 50 ps
hold minimum is not scaled, because the partitions' own constraints hold it
at every corner. The slow files and both LEF files are byte-identical to
those of run E1.

==========  ======  =======  ======
Factor      SS      TT       FF
==========  ======  =======  ======
Launch      1.00    0.70     0.55
Capture     1.00    0.73     0.48
Buffer      1.00    0.62     0.42
==========  ======  =======  ======

``make early-brb_top`` on a clean build then passed every item of the sdc
check (33 of 33), and the pending row for the derate was removed:

::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          33 of 33 items passed

The stand-ins' outputs keep one arc for both the minimum and the maximum
delay, so the placed top's hold against a stand-in is still optimistic by the
30 ps that a partition's output may change before its mean arrival. The
routed partitions' own views replace the stand-ins in ``make signoff``. The
ratios were measured with a copy of ``scripts/fo4.tcl`` at each corner that
is not kept in the repository.
