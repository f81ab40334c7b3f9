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
reached. Setup timing is at the SS corner (0.63 V, 100 C) with 5% derates and
30 ps setup uncertainty, scan flip-flops and clock gates in; before R1 with
ideal clocks and estimated wires, in R1 with the built clock tree and
extracted parasitics. Hold is the worst hold slack over the corners in ps,
overflow the global router's and DRC the sign-off markers. Area is in um2 as
the stage reported it: S2 and P1 include the lane's macros (15,449 um2), R1
and later runs give the standard cells alone. ``runs/signoff.csv`` holds the
main figures of the release, R19, F18 and T30, written by ``make signoff RECORD=--record``
(sign-off's ``--record``), against which later whole runs are compared.

===  ==========  ===========================  ======  ========  ========  =====  ========  ===  ==========
Run  Level       Stage reached                Levels  WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)
===  ==========  ===========================  ======  ========  ========  =====  ========  ===  ==========
S1   lane        unit synthesis               4       \-        \-        \-     \-        \-   \-
S1   lane        unit synthesis               3       \-        \-        \-     \-        \-   \-
S2   lane        synthesis in the flow        3       \-        \-        \-     \-        \-   20,208
S2   front end   synthesis in the flow        3       \-        \-        \-     \-        \-   4,046
S2   top         synthesis in the flow        3       \-        \-        \-     \-        \-   \-
P1   lane        detailed placement           3       -18.6     -23.9     \-     \-        \-   21,467
P2   front end   detailed placement           3       -13.9     -48.1     \-     \-        \-   4,731
P3   top         placement, budget views      3       +12.3     0         \-     \-        \-   \-
B1   all         bench on the RTL             4       \-        \-        \-     \-        \-   \-
B2   all         bench on the RTL             3       \-        \-        \-     \-        \-   \-
M1   top         mutants                      3       \-        \-        \-     \-        \-   \-
M2   partitions  mutants                      3       \-        \-        \-     \-        \-   \-
E1   all         early sign-off               3       \-        \-        \-     \-        \-   \-
R1   lane        routed, GDS, whole sign-off  3       +16.1     \-        -17.3  0         0    6,323
S3   all         synthesis of the frozen RTL  3       \-        \-        \-     \-        \-   \-
R2   lane        routed, whole sign-off       3       +21.9     \-        +8.3   0         0    6,159
F1   front end   routed, whole sign-off       3       +18.9     \-        +8.7   0         0    3,816
M3   lane        mutants at freeze            3       \-        \-        \-     \-        \-   \-
T1   top         routed, slack checks         3       +13.4     \-        +2.3   1         \-   \-
T2   top         routed, slack checks         3       -3.9      \-        +0.7   \-        \-   \-
T3   top         routed, slack checks         3       -29.2     -1,192    +13.5  \-        \-   \-
T4   top         routed, whole sign-off       3       +2.2      \-        +6.0   \-        0    \-
R3   lane        clean build, whole sign-off  3       +29.1     \-        +12.9  0         0    6,165
F2   front end   clean build, whole sign-off  3       +19.4     \-        +12.0  0         0    3,950
T5   top         clean build, whole sign-off  3       +3.2      \-        +15.4  0         0    \-
T6   top         clean build, whole sign-off  3       +1.1      \-        +15.1  0         0    2,692
L1   all         flat timing of T5            3       +7.5      \-        -6.3   \-        \-   \-
L2   all         flat timing of T6            3       +3.9      \-        -0.1   \-        \-   \-
M4   all         metrics, pin map, scan       3       \-        \-        \-     \-        \-   \-
E2   top         early sign-off, stand-ins    3       \-        \-        \-     \-        \-   \-
M5   lane        mutants, lane phases         3       \-        \-        \-     \-        \-   \-
K1   top         clock estimate against T6    3       \-        \-        \-     \-        \-   \-
T7   top         routed, slack checks         3       +3.1      \-        +12.4  0         \-   \-
T8   top         routed, slack checks         3       +4.7      \-        +5.2   0         \-   \-
T9   top         routed, slack checks         3       +4.9      \-        +13.8  0         \-   \-
R4   lane        clean build, whole sign-off  3       +49.7     \-        +11.6  0         0    6,158
F3   front end   clean build, whole sign-off  3       +3.8      \-        +12.1  0         0    3,949
T10  top         clean build, whole sign-off  3       +2.9      \-        +9.9   0         0    2,302
L3   all         flat timing of T10           3       +2.6      \-        +12.4  \-        \-   \-
M6   all         metrics, pin map, scan       3       \-        \-        \-     \-        \-   \-
R5   lane        release, whole sign-off      3       +49.7     \-        +11.6  0         0    6,158
F4   front end   release, whole sign-off      3       +3.8      \-        +12.1  0         0    3,949
T11  top         release, whole sign-off      3       +0.6      \-        +7.5   0         0    2,305
L4   all         flat timing of T11           3       +2.7      \-        +12.4  \-        \-   \-
M7   all         metrics, pin map, scan       3       \-        \-        \-     \-        \-   \-
H1   all         readings of release 1.0      3       \-        \-        \-     \-        \-   \-
F5   front end   routed, slack checks         3       +25.0     \-        +12.5  0         \-   \-
R6   lane        routed, slack checks         3       +31.3     \-        +6.2   0         \-   \-
T12  top         routed, slack and clocks     3       +22.6     \-        +10.0  0         \-   \-
L5   all         flat timing of T12           3       +25.3     \-        +11.3  \-        \-   \-
D1   top         incremental build, views     3       \-        \-        \-     \-        \-   \-
V1   top         view check of release 1.0    3       \-        \-        \-     \-        \-   \-
C1   all         constraints of release 1.0   3       \-        \-        \-     \-        \-   \-
R7   lane        clean build, whole sign-off  3       +31.3     \-        +6.2   0         0    6,055
F6   front end   clean build, whole sign-off  3       +25.0     \-        +12.5  0         0    3,945
T13  top         clean build, whole sign-off  3       +22.6     \-        +10.0  0         0    2,335
L6   all         flat timing of T13           3       +25.3     \-        +11.3  \-        \-   \-
M8   all         metrics, pin map, scan       3       \-        \-        \-     \-        \-   \-
R8   lane        routed, slack and clocks     3       +34.2     \-        +14.1  0         \-   \-
F7   front end   routed, slack and clocks     3       +20.2     \-        +11.7  0         \-   \-
T14  top         routed, slack and clocks     3       +23.0     \-        +9.4   0         \-   \-
L7   all         flat timing of T14           3       +27.9     \-        +12.1  \-        \-   \-
R9   lane        release, whole sign-off      3       +34.2     \-        +14.1  0         0    6,124
F8   front end   release, whole sign-off      3       +20.2     \-        +11.7  0         0    3,924
T15  top         release, whole sign-off      3       +23.0     \-        +9.4   0         0    2,376
L8   all         flat timing of T15           3       +27.9     \-        +12.1  \-        \-   \-
M9   all         metrics, pin map, scan       3       \-        \-        \-     \-        \-   \-
X1   top         ECO trials, timing, layout   3       \-        \-        \-     0         \-   \-
X2   top         ECO, timing, layout, decks   3       +25.2     \-        +6.9   0         0    2,419
R10  lane        release, whole sign-off      3       +34.2     \-        +14.1  0         0    6,124
F9   front end   release, whole sign-off      3       +20.2     \-        +11.7  0         0    3,924
T16  top         release, whole sign-off      3       +23.0     \-        +9.4   0         0    2,376
X3   top         release ECO, whole sign-off  3       +25.2     \-        +6.9   0         0    2,419
L9   all         flat timing of T16           3       +27.9     \-        +12.1  \-        \-   \-
L10  all         flat timing of X3            3       +27.9     \-        +11.3  \-        \-   \-
M10  all         metrics, pin map, scan       3       \-        \-        \-     \-        \-   \-
T17  top         rebuilt release 1.2 top      3       \-        \-        \-     \-        \-   \-
K2   top         branches, estimate to route  3       \-        \-        \-     \-        \-   \-
T18  top         wide M7 crossings, routed    3       \-        \-        \-     \-        \-   \-
T19  top         balance on global routes     3       \-        \-        \-     \-        \-   \-
T20  top         branches fixed in place      3       \-        \-        \-     \-        \-   \-
L11  all         flat timing of T17           3       +27.9     \-        +12.1  \-        \-   \-
L12  all         flat timing of T19           3       +27.9     \-        +11.5  \-        \-   \-
L13  all         flat timing of T20           3       +27.9     \-        +8.8   \-        \-   \-
C1   all         spare clusters, placement    3       \-        \-        \-     \-        \-   \-
C2   all         spare clusters, routed       3       \-        \-        \-     \-        \-   \-
R11  lane        release, whole sign-off      3       +31.4     \-        +13.4  0         0    6,219
F10  front end   release, whole sign-off      3       +23.1     \-        +13.5  0         0    3,972
T21  top         release, whole sign-off      3       +28.7     \-        +8.3   0         0    2,459
L14  all         flat timing of T21           3       +24.7     \-        +10.5  \-        \-   \-
M11  all         metrics, pin map, scan,      3       \-        \-        \-     \-        \-   \-
                 spare cells
X4   top         ECO, nearest spares          3       -2,007    \-        +13.0  0         \-   \-
X5   top         ECO, annealed mapping        3       -974      \-        +13.0  0         \-   \-
X6   top         ECO, gates by their nets     3       -196      \-        +13.0  0         \-   \-
X7   top         ECO, read data cut earlier   3       -200      \-        +13.0  0         \-   \-
X8   top         ECO, bit 3 by an AOI22       3       -77       \-        +13.0  0         \-   \-
X9   top         ECO, two clock gates         3       +33.3     \-        +12.9  0         \-   \-
X10  top         ECO, repeaters, sign-off     3       +30.5     \-        +8.3   0         0    2,459
T22  top         release 1.3's top, rebuilt   3       \-        \-        \-     0         \-   2,459
R12  lane        release, whole sign-off      3       +31.4     \-        +13.4  0         0    6,219
F11  front end   release, whole sign-off      3       +23.1     \-        +13.5  0         0    3,972
X11  top         release ECO, sign-off        3       +30.5     \-        +8.3   0         0    2,459
L15  all         flat timing of X11           3       +24.7     \-        +10.0  \-        \-   \-
M12  all         metrics, scan, spares, mask  3       \-        \-        \-     \-        \-   \-
W1   all         activity of release 1.4      3       \-        \-        \-     \-        \-   \-
W2   all         register comparison          3       \-        \-        \-     \-        \-   \-
W3   all         power of release 1.4         3       \-        \-        \-     \-        \-   \-
W4   partitions  power, macro clock gates     3       +21.9     \-        +6.9   0         0    6,191
W5   lane        mutants, lane group gates    3       \-        \-        \-     \-        \-   \-
R13  lane        release, whole sign-off      3       +28.1     \-        +13.7  0         0    6,251
F12  front end   release, whole sign-off      3       +28.9     \-        +13.3  0         0    3,956
T23  top         release, whole sign-off      3       +13.1     \-        +14.8  0         0    2,504
L16  all         flat timing of T23           3       +21.6     \-        +13.5  \-        \-   \-
M13  all         metrics, scan, spares, gate  3       \-        \-        \-     \-        \-   \-
G1   lane        routed at 909 ps, timing     3       +39.2     \-        +9.4   \-        \-   \-
G1   front end   routed at 909 ps, timing     3       +18.0     \-        -9.9   \-        \-   \-
G1   top         routed at 909 ps, timing     3       -45.7     -5,074    +1.7   \-        \-   \-
G1   all         flat timing at 909 ps        3       -33.2     -4,763    +25.2  \-        \-   \-
R14  lane        release 1.6 first build      3       +28.6     \-        +7.8   0         0    6,461
F13  front end   release 1.6 first build      3       +1.7      \-        +3.8   0         0    4,054
T24  top         release 1.6 first build      3       -38.5     -3,810    +4.8   0         0    2,479
L17  all         flat timing of T24, 909 ps   3       -16.2     -374.9    +3.0   \-        \-   \-
L18  all         flat of T24 at 1,000 ps      3       +74.8     \-        +3.0   \-        \-   \-
M14  all         own checks of the first      3       \-        \-        \-     \-        \-   \-
                 build
M15  all         view and flat checks on the  3       \-        \-        \-     \-        \-   \-
                 first build, fixed
R15  lane        release 1.6, whole sign-off  3       +28.6     \-        +7.8   0         0    6,461
F14  front end   release 1.6, whole sign-off  3       +1.7      \-        +3.8   0         0    4,054
T25  top         release 1.6, whole sign-off  3       -38.5     -3,810    +4.8   0         0    2,479
L19  all         flat timing of T25, 909 ps   3       -16.2     -374.9    +3.0   \-        \-   \-
L20  all         flat of T25 at 1,000 ps      3       +74.8     \-        +3.0   \-        \-   \-
M16  all         own checks of release 1.6    3       \-        \-        \-     \-        \-   \-
R16  lane        1.6 layouts at 1,000 ps      3       +48.3     \-        +7.8   0         0    6,461
F15  front end   1.6 layouts at 1,000 ps      3       +32.1     \-        +3.8   0         0    4,054
T26  top         1.6 layouts at 1,000 ps      3       +52.5     \-        +4.8   0         0    2,479
L21  all         flat timing of T26           3       +70.6     \-        +4.8   \-        \-   \-
L22  all         flat of T26 at 909 ps        3       -20.4     -1,124    +4.8   \-        \-   \-
M17  all         own checks of T26            3       \-        \-        \-     \-        \-   \-
N1   all         flow against sign-off        3       \-        \-        \-     \-        \-   \-
N2   top         wide crossings, gather hold  3       \-        \-        \-     \-        \-   \-
N3   all         flow against sign-off, 1.7   3       \-        \-        \-     \-        \-   \-
W6   top         crossings at least width     3       -56.2     -168.5    -2.7   0         \-   \-
W7   top         views on sign-off's RC       3       -0.4      -0.4      -12.3  0         \-   \-
W8   all         layouts built at 1,000 ps    3       +13.5     \-        -1.4   0         \-   31,194
W9   top         lane 0's last pad taken out  3       \-        \-        \-     \-        \-   \-
T27  top         balanced after routing       3       +65.2     \-        +4.8   0         0    2,480
L23  all         flat timing of T27           3       +74.2     \-        +2.7   \-        \-   \-
L24  all         flat of T27 at 909 ps        3       -16.8     -490.0    +2.7   \-        \-   \-
L25  all         flat of T27, router's RC     3       +75.9     \-        +2.7   \-        \-   \-
R17  lane        release 1.7, whole sign-off  3       +48.3     \-        +7.8   0         0    6,461
F16  front end   release 1.7, whole sign-off  3       +32.1     \-        +3.8   0         0    4,054
T28  top         release 1.7, whole sign-off  3       +65.2     \-        +4.8   0         0    2,480
L26  all         flat timing of T28           3       +74.2     \-        +2.7   \-        \-   \-
L27  all         flat of T28 at 909 ps        3       -16.8     -490.0    +2.7   \-        \-   \-
L28  all         flat of T28, router's RC     3       +75.9     \-        +2.7   \-        \-   \-
M18  all         own checks of release 1.7    3       \-        \-        \-     \-        \-   \-
Y1   all         framing behind a stall, 1.7  3       \-        \-        \-     \-        \-   \-
Y2   all         framing behind a stall, 1.8  3       \-        \-        \-     \-        \-   \-
Y3   top         crossings, 1.7 bridge        3       \-        \-        \-     \-        \-   \-
Y4   top         crossings, four registers    3       \-        \-        \-     \-        \-   \-
Y5   top         crossings, 1.8 bridge        3       \-        \-        \-     \-        \-   \-
W10  top         new RTL, release 1.7's flow  3       +63.7     \-        -4.4   0         \-   \-
W11  top         crossings read thin          3       \-        \-        \-     0         \-   \-
W12  top         hold after routing, 5 ps     3       +15.3     \-        +5.1   0         \-   \-
W13  top         hold, 3 ps, SLVT             3       +38.3     \-        +3.2   0         \-   \-
W14  top         parasitics ahead of SDC      3       +72.2     \-        +3.5   0         \-   \-
W15  top         partition inputs 9 ps        3       +63.2     \-        +3.5   0         \-   \-
W16  top         partition inputs 16 ps       3       +55.6     \-        +3.5   0         \-   \-
W17  top         one buffer from a port       3       +55.6     \-        +3.5   0         \-   \-
R18  lane        release 1.8, whole sign-off  3       +48.3     \-        +7.8   0         0    6,461
F17  front end   release 1.8, whole sign-off  3       +36.4     \-        +5.2   0         0    4,080
T29  top         release 1.8, whole sign-off  3       +55.6     \-        +3.5   0         0    2,462
L29  all         flat timing of T29           3       +65.5     \-        +3.5   \-        \-   \-
L30  all         flat of T29 at 909 ps        3       -25.5     -2,847    +3.5   \-        \-   \-
L31  all         flat of T29, router's RC     3       +71.8     \-        +3.6   \-        \-   \-
M19  all         own checks of release 1.8    3       \-        \-        \-     \-        \-   \-
W18  top         crossing lanes on the port   3       +56.9     \-        +6.1   0         \-   \-
W19  top         crossing stages of BUFx24    3       \-        \-        \-     0         \-   \-
W20  top         tree buffers for SS alone    3       +55.8     \-        +3.3   0         \-   \-
W21  top         front end's branch in RVT    3       +70.6     \-        +4.0   0         \-   \-
W22  top         front end by Vt, 7 ps at FF  3       +62.6     \-        +3.3   0         \-   \-
W23  top         front end by Vt, 4 ps at FF  3       +70.5     \-        +3.3   0         \-   \-
W24  top         front end by Vt, 6 ps at FF  3       +67.5     \-        +3.4   0         \-   \-
W27  top         SLVT port buffers, 5 ps      3       +67.5     \-        +5.6   0         \-   \-
R19  lane        release 1.9, whole sign-off  3       +48.3     \-        +7.8   0         0    6,461
F18  front end   release 1.9, whole sign-off  3       +36.4     \-        +5.2   0         0    4,080
T30  top         release 1.9, whole sign-off  3       +67.5     \-        +5.6   0         0    2,447
L32  all         flat timing of T30           3       +76.7     \-        +5.6   \-        \-   \-
L33  all         flat of T30 at 909 ps        3       -14.3     -317      +5.6   \-        \-   \-
L34  all         flat of T30, router's RC     3       +84.5     \-        +2.2   \-        \-   \-
M20  all         own checks of release 1.9    3       \-        \-        \-     \-        \-   \-
===  ==========  ===========================  ======  ========  ========  =====  ========  ===  ==========

2 Records
=========

A record of each run that decided something is kept beside this table.

==========================  =====================================================
Record                      Runs
==========================  =====================================================
``synthesis.rst``           S1, S2: first syntheses and the pyramid depth
``placement.rst``           P1 to P3: placement of each level
``bench.rst``               B1, B2: the bench on the RTL and the output rate
``mutants.rst``             M1, M2: mutants and the tests added for survivors
``early.rst``               E1: early sign-off of every level
``route_lane.rst``          R1: first routed lane and its whole sign-off run
``synthesis.rst``           S3: synthesis of the frozen RTL and the outline
``signoff_partitions.rst``  R2, F1: partitions at the first frozen outline
``mutants.rst``             M3: the lane's mutants at RTL freeze
``route_top.rst``           T1 to T6, L1: routed tops, their misses and fixes
``signoff_final.rst``       R3, F2, T6, L2, M4: sign-off from a clean checkout
``early.rst``               E2: stand-in views at each corner
``mutants.rst``             M5: lane phases and output stalls
``closure.rst``             K1, T7 to T11, L3, L4: closure class by class
``release.rst``             R5, F4, T11, L4, M7: release 1.0
``read_stream.rst``         H1, F5, R6, T12, L5: the read stream's margin
``handoff.rst``             D1, V1, C1: hand-off views, constraints and stage order
``release.rst``             R7, F6, T13, L6, M8: first build of release 1.1;
                            R8, F7, T14, L7: trials; R9, F8, T15, L8, M9:
                            release 1.1
``eco.rst``                 X1 to X3, L10: the top's ECO of release 1.2
``release.rst``             R10, F9, T16, X3, L9, L10, M10: release 1.2
``clock_balance.rst``       T17 to T20, K2, L11 to L13: lane 0's clock branch
``release.rst``             C1, C2: spare-cell trials; R11, F10, T21, L14, M11:
                            release 1.3
``error_mask_eco.rst``      X4 to X10: the error mask on the top's spare cells
``release.rst``             R12, F11, T22, X11, L15, M12: release 1.4
``power.rst``               W1 to W5: power of release 1.4, the measures of
                            release 1.5 and their trials
``release.rst``             R13, F12, T23, L16, M13: release 1.5
``speed_grade.rst``         G1: release 1.5's RTL at 909 ps; K3: clock tree
                            readings
``speed_grade.rst``         Q1 to Q4: the read stream's fix in the front end;
                            I1 to I3: integration builds at 909 ps
``clock_trunk.rst``         K4: the top's clock trunk of hubs
``release.rst``             R14, F13, T24, L17, L18, M14: first build of
                            release 1.6; M15: its view and flat checks
                            fixed; R15, F14, T25, L19, L20, M16: release 1.6
``release.rst``             R16, F15, T26, L21, L22, M17: release 1.6's
                            layouts at 1,000 ps; W8: the cost of building at
                            909 ps
``correlation.rst``         N1 to N3: the flow against sign-off; W6, W7:
                            trials
``release.rst``             T27, L23 to L25, W9: the balance after routing;
                            R17, F16, T28, L26 to L28, M18: release 1.7
``release.rst``             Y1 to Y5: the faults at the ports; W10 to W17:
                            the top of the new RTL; R18, F17, T29, L29 to
                            L31, M19: release 1.8
``release.rst``             W18 to W24, W27: the top's reference and read
                            stream; R19, F18, T30, L32 to L34, M20:
                            release 1.9
==========================  =====================================================
