..
   ----------------------------------------------------------------------------
   error_mask_eco.rst  Runs X4 to X10: the error mask on spare cells
   ----------------------------------------------------------------------------

=====================================
Error Mask ECO on Spare Cells (X4-X10)
=====================================

Release 1.4 adds ``ERROR_MASK`` to release 1.3's routed top as a metal-only
change. The runs below were made on a build of commit a9bd198's flow whose
top GDS equals release 1.3's (efa7f1ed), in a development build folder. The
figures are the worst slack of the flow's own report at SS and FF
(``make route-timing-eco``) unless a whole sign-off run is named.

1 Routing with Every Other Net Held
===================================

The router moves wires of nets that it was not asked to route, so the ECO
routes in a session read from the patched DEF in which every other net is a
special net. Four ways were tried on the first mapping.

=====  ==============================================  ======================================
Trial  Setting                                         Outcome
=====  ==============================================  ======================================
A      Tapped nets regular, top layer M7               new M6 wire on four tapped nets
B      As A, wires let off the tracks                  new M6 wire, 21 line-end faults
C      M6 and M7 blocked over the die                  6,785 violations against the straps
F      Top layer M5, M1 allowed for pin access         0 violations at the new wiring
=====  ==============================================  ======================================

A tapped net below M6 keeps its wires, and the router adds only the branch
to the new loads. A clock leaf has wire on M6, which the router would route
anew under a top layer of M5, so a leaf or clock root that the ECO taps is
held as a special wire and gets a branch of its own from a pin on its wire
below M6; the branch is spliced into the net. The spare gates' inputs lie
one track apart, and with M2 alone their line ends clashed in the dense
clusters; with M1 open for pin access every trial since routed clean. The
AOI22 and the OAI22 of cluster 62 stayed unreachable in two of their inputs
after three router calls, so the gate file leaves them out.

2 Timing of the Weak Spare Gates
================================

The spare gates are the smallest of their kind (``NAND2xp33`` and the
like), and at SS a net of 15 to 25 fF behind one took 300 to 550 ps. The
first mappings spread each lane's logic along the north channel.

=====  ===============================================================  ============  ==========
Run    Mapping                                                          Setup at SS   Hold at FF
=====  ===============================================================  ============  ==========
X4     nearest spare, mask register as a multiplexer                    -2,007 ps     +13.0 ps
X5     annealed on weighted wire, buffers on the long nets              -974 ps       +13.0 ps
X6     each gate beside its cut or tapped register (near=)              -196 ps       +13.0 ps
X7     read data cut ahead of read_hold's gate, no valid term           -200 ps       +13.0 ps
X8     bit 3 by an AOI22                                                -77 ps        +13.0 ps
X9     two clock gates with their own enables, lanes 3 and 2 first      +33.3 ps      +12.9 ps
X10    repeaters for lanes 2 and 3                                      +38.2 ps      +12.6 ps
=====  ===============================================================  ============  ==========

Three causes were found from the paths. In X4 the decode of index 8 ran
through ten gates in three clusters, and a lane's multiplexer, flip-flop
and framing error gate lay up to 150 um apart. From X6 each gate is placed
beside the net that it cuts or taps, and each round moves it to the free
spare where its wire, counted three times behind a weak gate, is least. In
X7 the read path still crossed the read multiplexer's 200 ps of margin: the
read data is now cut where it enters the cell that drives read_hold, and the
mask needs no valid term because read_hold loads only on a valid access.
In X8 one clock gate drove four flip-flops over 80 um, which clocked them
200 ps late; X9 gives lanes 3 and 2 one gate and lanes 1 and 0 another,
each with an enable gate beside it, and takes the core reset and the write
strobe from nets of the design that carry them, found by evaluating the
netlist (``flow/brb_top_eco/net_functions.py``).

A whole sign-off run of X10 (development build) passed every check but the
levels (the partitions were not judged in that folder) and the record
(no row yet): setup +30.5 ps at SS, hold +8.3 ps at FF, the frozen check
with 0 cells added, removed, resized or moved and 81 nets rerouted, DRC and
LVS clean. The slew check had failed on X9 at two inputs (476 and 356 ps
against 320) at the end of the mask's run across the channel, which the
repeaters of X10 mended. A random evaluation of the final netlist against
the start, with the mask's next state and enable as the specification gives
them, found no difference in any of 3,156 flip-flops' next states.
