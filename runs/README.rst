..
   ----------------------------------------------------------------------------
   README.rst  Table of runs
   ----------------------------------------------------------------------------

====
Runs
====

1 Table of Runs
===============

Every run that measured the design is listed below, with the stage it
reached. Timing is at the SS corner (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, scan flip-flops and clock gates in, ideal clocks and
estimated wires. Hold, overflow and DRC need a clock tree and routing, which
no run has reached yet. Area is the standard-cell area of the synthesized
netlist, without macros.

=====  ============  ================================  =========  ========  =========  ====  ========  ====  ===========
Run    Level         Stage reached                     PYRAMID    WNS (ps)  TNS (ps)   Hold  Overflow  DRC   Area (um2)
                                                       _LEVELS
=====  ============  ================================  =========  ========  =========  ====  ========  ====  ===========
S1     lane          unit synthesis                    4          \-        \-         \-    \-        \-    \-
S1     lane          unit synthesis                    3          \-        \-         \-    \-        \-    \-
S2     lane          synthesis in the flow             3          \-        \-         \-    \-        \-    20,208
S2     front end     synthesis in the flow             3          \-        \-         \-    \-        \-    4,046
S2     top           synthesis in the flow             3          \-        \-         \-    \-        \-    \-
P1     lane          detailed placement                3          -18.6     -23.9      \-    \-        \-    21,467
P2     front end     detailed placement                3          -13.9     -48.1      \-    \-        \-    4,731
P3     top           placement, budget views           3          +12.3     0          \-    \-        \-    \-
B1     all           bench on the RTL                  4          \-        \-         \-    \-        \-    \-
B2     all           bench on the RTL                  3          \-        \-         \-    \-        \-    \-
M1     top           mutants                           3          \-        \-         \-    \-        \-    \-
M2     partitions    mutants                           3          \-        \-         \-    \-        \-    \-
E1     all           early sign-off                    3          \-        \-         \-    \-        \-    \-
=====  ============  ================================  =========  ========  =========  ====  ========  ====  ===========

2 Records
=========

A record of each run that decided something is kept beside this table.

==================  =====================================================
Record              Runs
==================  =====================================================
``synthesis.rst``   S1, S2: first syntheses and the pyramid depth
``placement.rst``   P1 to P3: placement of each level
``bench.rst``       B1, B2: the bench on the RTL and the output rate
``mutants.rst``     M1, M2: mutants and the tests added for survivors
``early.rst``       E1: early sign-off of every level
==================  =====================================================
