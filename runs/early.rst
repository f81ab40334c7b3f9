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
