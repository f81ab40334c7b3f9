..
   ----------------------------------------------------------------------------
   specification.rst  Incarnadine-BRB design specification
   ----------------------------------------------------------------------------

=======================================
Incarnadine-BRB Design Specification
=======================================

1 Design
========

Incarnadine-BRB is the background fill-and-blur unit of the camera ISP. In
cinematic video it rebuilds the background behind the edges of an in-focus
subject and then blurs it, so the subject never bleeds into the out-of-focus
background. It takes 64 x 64 tiles of RGB and depth from the ISP read agent,
gives every pixel a validity weight and a blur radius from its depth, fills the
pixels of low weight from the background with a pull-push pyramid, blends two
pyramid levels by the blur radius and returns the 48 x 48 core of each tile to
the compositor.

The unit is built on ASAP7 for a core clock of 1.0 GHz (1,000 ps) and is
signed off at three levels of hierarchy. From release 1.7 the layouts are
built at 909 ps as an implementation margin (section 14), and the 1.1 GHz
grade, which release 1.6 sought, is not reached.

=================  ==============================  =========  ===================
Level              Module                          Copies     Macros
=================  ==============================  =========  ===================
Top                ``brb_top``                     1          none of its own
Front end          ``brb_frontend``                1          4 x ``fakeregfile_128x64``
Lane               ``brb_lane``                    4          11 x ``fakeram_256x128``
=================  ==============================  =========  ===================

The pyramid depth is ``PYRAMID_LEVELS`` (written *L* below), set in the
package ``brb_pkg``. The architecture allows 3 to 5 levels, and the first
synthesis (run S1) chose 3, which brings the unit nearest the 126,000 cells
that the requirements estimate. No instance overrides it.

The RTL is frozen. The outline of section 9 was set from the synthesis of the
frozen RTL, and an RTL change after the freeze needs a reason from a report,
a review or a failing test, which its commit names. Release 1.5 holds the
register changes of releases 1.2 and 1.4 and the macro clock gates of
section 10.2, made for the power record of release 1.4 (run W3). Release 1.8
mends two faults at the ports that failing tests showed: the front end's
framing count behind a stalled lane (section 4.2) and the register bridge's
reset crossing (section 6.2).

The ports, registers and the behaviour at the ports are given in the interface
description. This document gives the function and the architecture.

1.1 Size
--------

The requirements estimate 24,000 cells for a lane, 20,000 for the front end
and 10,000 for the top-level logic, about 126,000 for the unit, and the plan
was drawn up for these sizes. The frozen RTL synthesizes to 164,396 cells at
three pyramid levels, 1.30 times the estimate, so the plan's sizes are
replaced by the synthesized ones, from which the outline of section 9 was set.
The lane alone exceeds its estimate, as section 1.2 explains. The
specification limits each level to twice its estimate (48,000, 40,000 and
20,000 cells), and every level is within that limit.

The cells of each level at each stage of the flow are listed below. They are
standard cells without the macros, taps, fill and decap cells, and the
top-level logic is counted without its five partition instances. The placed
and routed counts include the spare cells of section 12 (949 in a lane, 364
in the front end and 1,118 at the top level).

=============  ========  ===========  =======  =======
Level          Estimate  Synthesized  Placed   Routed
=============  ========  ===========  =======  =======
Lane (each)    24,000    35,868       41,309   43,198
Front end      20,000    17,138       20,132   23,316
Top logic      10,000    9,483        13,693   16,724
Unit           126,000   170,093      199,061  212,832
=============  ========  ===========  =======  =======

The counts are those of release 1.5 (runs R13, F12 and T23), from the
synthesis of its RTL and from the same runs' databases after detailed
placement and in the final database. Synthesis offers no SLVT cells since
release 1.5, which the layout's repairs alone use, so the lane synthesizes
to 1,359 cells more than in release 1.4. The top's synthesis reads the
partitions' timing views, so its count moves a little with each new pair of
views. Placement adds the buffers and resized cells of its timing repair and
the spare cells. The routed count adds the clock trees and the hold buffers
of the repairs after the tree and after global routing, where every hop
between partitions is held at FF at the top level.

1.2 Lane Size
-------------

The lane is 1.44 times its estimate. Its synthesized cells are listed below by
instance. ``u_land`` and ``u_pull_upper`` are given without the units that
have rows of their own, and every other instance with all the modules below
it. The cells were counted from a synthesis of the frozen RTL that optimizes
across module borders as S3 does and then assigns each cell to its module.
Its flat cell list is identical to that of S3.

=======================  ===========================================  ======  =========
Instance                 Contents                                     Cells   Registers
=======================  ===========================================  ======  =========
``u_land.u_pull_sum``    Pull sum, 16 products of a 2 x 2 group        5,681     332
``u_land.u_divider``     Four long divisions in nine stages            5,396   1,082
``u_land``               Level-0 pairs, pull groups and control        2,766     665
``u_pull_upper.u_mean``  Tile mean                                     3,017     289
``u_pull_upper``         Pull queue of four groups, rows above         4,255   1,470
``u_fill_ctrl``          Two fill units and their control              4,027     526
``u_blend_ctrl``         Level-0 fill, blend and control               4,015     773
``u_input``              Input buffer of eight pixels                  1,552     491
``u_memory``             Bank select and read capture registers        1,841     395
``u_output``             Return buffer of nine pixels                    897     332
``u_phase``              Phase control                                    89      25
``brb_lane``             Port registers and three clock gates            973      93
Total                                                                 34,509   6,473
=======================  ===========================================  ======  =========

The arithmetic of pull, fill and blend (the pull sum, the divider, the tile
mean, the three fill units and the blend, 20,672 cells) is 60% of the lane
and 86% of its whole estimate. The lane also holds 6,473 flip-flops, 19% of
its cells. The largest groups are the divider's pipeline (1,082), the pull
queue (1,024, four groups of four pixels), the input and return buffers (480
and 279) and the capture registers of the level memories (384). The kit's
flip-flops have only an inverted output, and the registers keep their
polarity so that the equivalence check can pair them, so 5,125 inverters
stand directly behind flip-flop outputs, 15% of the cells. The swap to scan
flip-flops after the floorplan is one for one and adds no cells, but it
raises the flip-flops' area by a quarter, from 1,888 um\ :sup:`2` after
synthesis (S3) to 2,370 um\ :sup:`2` in the routed lane (R3). The lane has
three clock gates, one for each phase.

The front end and the top-level logic are within their estimates.

2 Data Flow
===========

The read stream enters on the west edge. The front end registers it at the
west edge, splits it by ``s_axis_tdest`` into four lane streams, and computes a
weight and a radius for every pixel. Each lane stream sends one pixel per clock
to its lane over a credit-controlled dispatch bus. A lane lands the tile,
builds the pyramid, fills it, blends it and returns the core at one pixel per
clock over a credit-controlled return bus. The gather, which is top-level
logic at the east edge, packs four pixels of one lane into each beat of the
output stream.

The gather is placed at the top level in the east channel, and not in the
front end, so that the 128-bit output stream never crosses the die and the
return buses run with the data flow.

3 Function
==========

This section defines the output of the unit for every input, bit for bit. The
reference model follows it exactly. All values are unsigned integers unless
stated otherwise. ``>>`` is an arithmetic shift right, which rounds towards
minus infinity, and ``min`` and ``max`` have their usual meaning.

3.1 Rounded Division
--------------------

Every normalisation uses the rounded quotient

    rdiv(N, D) = floor((2N + D) / (2D)) for D > 0, and rdiv(N, 0) = 0.

It rounds halves up. Where N is a weighted sum of values no larger than *V*
and D is the sum of the weights, the result is never larger than *V*.

3.2 Weight and Radius
---------------------

For a pixel at column *x* and row *y* of a tile with depth D(*x*, *y*), the
dilated depth is the minimum of D over the 3 x 3 window around the pixel, taken
only over positions inside the tile:

    Dd(x, y) = min D(x', y') over abs(x' - x) <= 1, abs(y' - y) <= 1, 0 <= x', y' <= 63.

Depth grows with distance, so the minimum grows the near (foreground) region by
one pixel. With the tile's copies of ``FOCUS`` (F), ``WEIGHT_GAIN``,
``RADIUS_GAIN`` and ``RADIUS_MAX``:

    W = 0 if Dd <= F, else min(4095, ((Dd - F) * WEIGHT_GAIN) >> 8)

    RADIUS = min(RADIUS_MAX, (abs(D - F) * RADIUS_GAIN) >> 8)

The weight ramps up behind the focal plane. A pixel at or in front of the
focal plane, and every pixel next to one, has weight 0 and is a hole to fill.
The radius uses the pixel's own depth. It is in units of pyramid levels, with 8
fraction bits.

3.3 Pyramid
-----------

Level 0 of the pyramid is the tile itself. Level *k* has (64 >> *k*) x
(64 >> *k*) pixels, and levels 0 to *L* - 1 are built. Every pixel of every
level holds a color C (three channels of 12 bits, not multiplied by the
weight), a weight W (12 bits) and a radius R (16 bits). A level-0 pixel has
C = 4 x the received color, and the W and RADIUS of section 3.2.

**Pull.** Pixel (*i*, *j*) of level *k* + 1 is made from the four pixels
(2\ *i* + *a*, 2\ *j* + *b*), *a*, *b* in {0, 1}, of level *k*:

    S_W = sum of W;  S_c = sum of W * C_c for each color channel c;  S_R = sum of W * R

    C_c = rdiv(S_c, S_W);  R = rdiv(S_R, S_W);  W = (S_W + 3) >> 2

A parent of four pixels of weight 0 has weight 0 and color and radius 0. A
parent of any pixel of non-zero weight has a non-zero weight.

**Tile mean.** Over all pixels of the coarsest level *L* - 1, with
T_W = sum of W:

    M_c = rdiv(sum of W * C_c, T_W);  M_R = rdiv(sum of W * R, T_W)

T_W is 0 only for a tile whose level-0 weights are all 0, because the pull
rounds a parent's weight up. M_c is then 4 x the tile's copy of the
``FILL_COLOR`` channel, and M_R is 0.

**Push.** The fill of a value *v* of weight *w* towards a parent value *P* is

    fill(v, w, P) = P + (((v - P) * w + 2048) >> 12)

where the product is signed. It is applied to each color channel and to the
radius. The filled level *L* - 1 is fill(C, W, M) for every pixel. For *k*
from *L* - 2 down to 1, the filled level *k* is fill(C, W, P) with *P* from
pixel (*i* >> 1, *j* >> 1) of the filled level *k* + 1. The result lies
between *v* and *P*, so it needs no clamp.

**Blend.** For each core pixel (*x*, *y*), 8 <= *x*, *y* <= 55, in raster
order:

1. The filled level-0 pixel F0 is fill(C, W, P) of the level-0 pixel, with
   *P* from pixel (*x* >> 1, *y* >> 1) of the filled level 1, for the three
   color channels and the radius.
2. The blend position is p = min(F0_R, 256 (*L* - 1)), the lower level is
   a = p >> 8 and the fraction is f = p mod 256.
3. A is the color of the filled level *a* at (*x* >> a, *y* >> a), which is
   F0 for a = 0. B is the color of the filled level a + 1 at
   (*x* >> (a + 1), *y* >> (a + 1)), or A where a = *L* - 1.
4. For each channel, O = A + (((B - A) * f + 128) >> 8), a signed product,
   and the output is (O + 2) >> 2. Every color of every level is at most
   4 x 1,023, so the output needs no clamp.

The radius that selects the levels is itself filled, so a hole takes the blur
of the background around it, and filled background behind an in-focus subject
is blurred as much as the background next to it.

4 Front End
===========

4.1 Receive Slice
-----------------

The receive slice is a two-entry register slice with registered
``s_axis_tready``, placed at the west edge. Its output beat goes to the lane
stream that ``s_axis_tdest`` names. The slice passes a beat only when that
lane stream can take it, so one busy lane stream stalls the read stream.

4.2 Lane Streams
----------------

Each lane stream counts its beats and applies the framing rules of the
interface description, section 2.3. It holds up to two beats and takes one
pixel a clock from them in raster order. The framing errors that reach the
status register come from a second count of each lane's beats, taken as they
enter the receive slice, so that an error is recorded within four cycles even
while its beat waits behind a beat for a lane that is not ready.

The 3 x 3 minimum needs the row below, so a pixel's weight is known one row and
one pixel after the pixel arrives. The lane stream keeps the row above in its
``fakeregfile_128x64``, one 64-bit word for each column *x* (address *x*):

========  ===================================================
Bits      Contents
========  ===================================================
29..0     Color of the pixel in the row above
45..30    Depth of the pixel in the row above
61..46    Minimum depth of the two rows above, at this column
63..62    Written 0, not read
========  ===================================================

When pixel (*x*, *y*) arrives, word *x* is read, and the column minimum of
rows *y* - 2 to *y* is formed from its two-row minimum and the new depth. The
word is written back with the new pixel and the minimum of rows *y* - 1 and
*y*. The minimum of three neighbouring column minima gives Dd(*x* - 1, *y* - 1)
once pixel (*x*, *y*) has arrived, and the pixel then leaves with the color and
depth read from word *x* - 1. Edges are handled by leaving out positions
outside the tile. Row 63 is emitted after the tile's last beat, from the
register file alone. A lane stream may buffer up to two beats of the next tile meanwhile, but it
takes their pixels only when row 63 has left, because the next tile's first
row overwrites the same words.

A pixel leaves only once every pixel that its window needs has arrived, and row
63 leaves only when beat 1,024 carried ``s_axis_tlast``. A cancelled tile
therefore never completes in its lane.

Each lane stream copies ``FOCUS``, ``WEIGHT_GAIN``, ``RADIUS_GAIN`` and
``RADIUS_MAX`` when it takes the first pixel of a tile and uses the copy for
every pixel of that tile.

4.3 Dispatch
------------

A pixel is sent to its lane with the fields of the interface description,
section 5.3, when the lane stream holds a credit for that lane. FIRST is set on
pixel (0, 0) and LAST on pixel (63, 63).

5 Lane
======

5.1 Phases
----------

A lane handles one tile at a time in three phases. Each moves one pixel per
clock.

=====  ======================================================================
Phase  Work
=====  ======================================================================
Land   Store each pixel in level 0 and pull levels 1 to *L* - 1 as the 2 x 2
       groups complete. Accumulate the tile mean from the coarsest level.
Fill   Push from the coarsest level down to level 1, writing the filled
       values in place.
Blend  For each core pixel, fill level 0 from level 1, blend the two levels
       that bracket the filled radius, and emit the color.
=====  ======================================================================

A lane takes pixels from its input buffer only in the land phase. A pixel with
FIRST starts a new tile and discards everything landed of the previous one,
including pull results still in flight. The tile is complete when the 4,096th
pixel from FIRST carries LAST. A pixel that arrives with no tile open, a LAST
on any other pixel, or a 4,096th pixel without LAST, drops the tile, and the
lane waits for the next FIRST. The lane copies ``FILL_COLOR`` when it takes a
pixel with FIRST.

5.2 Level Memory
----------------

Each word of a ``fakeram_256x128`` holds two horizontally neighbouring pixels
of one level: the even column in bits 63..0 and the odd column in bits
127..64. A pixel is stored as follows.

=========  ========
Bits       Field
=========  ========
11..0      C red
23..12     C green
35..24     C blue
47..36     W
63..48     R
=========  ========

The levels are placed as below. The bank of level 0 follows the row, so the row
above can be read from one bank while the current row is written to another.

=======  ==============  ================================  ============================
Level    Macros          Bank                              Address
=======  ==============  ================================  ============================
0        8 (banks 0-7)   *y* mod 8                         32 (*y* / 8) + *x* / 2
1        2 (banks 0-1)   *j* mod 2                         16 (*j* / 2) + *i* / 2
2        1 (shared)      \-                                8 *j* + *i* / 2
3        1 (shared)      \-                                128 + 4 *j* + *i* / 2
4        1 (shared)      \-                                160 + 2 *j* + *i* / 2
=======  ==============  ================================  ============================

5.3 Land and Pull
-----------------

Level-0 pixels are stored in pairs. In an odd row, the pair above is read from
the other bank while the current pair is written, and the four pixels give the
sums of a level-1 pixel. The sums of every level go through one pipelined
divider, which computes the four rounded quotients of a pixel in one pass. The
level-1 sums use at most every other clock. The sums of levels 2 and up wait in
a small queue and take the clocks that level 1 leaves free.

Level-1 pixels are written to their bank in pairs, and the pair above for the
level-2 pull is read from the other level-1 bank. For levels 2 and up the row
above is kept in flip-flops, because the shared macro has one port, and their
pairs reach the shared macro through a write queue. After the last pixel,
the lane waits for the pulls to drain and divides the tile-mean sums.

5.4 Fill Schedule
-----------------

Each filled word is read, filled and written back, so a word takes two
cycles on a single-port macro, which is one cycle a pixel. For level 1 the
parent is read from the shared macro while the level-1 banks are busy. Levels
2 and up share one macro with their parents, so the parent row is read into
flip-flops before each pair of rows, and the fill stalls for those reads.

The cycles of the fill at each depth are listed below.

======  ====================================================  ======
Levels  Cycles by level, coarsest first                       Total
======  ====================================================  ======
3       level 2: 256; level 1: 1,024                          1,280
4       level 3: 64; level 2: 256 + 8 x 4; level 1: 1,024     1,376
5       level 4: 16; level 3: 64 + 4 x 2; level 2: 288;       1,400
        level 1: 1,024
======  ====================================================  ======

5.5 Blend and Output
--------------------

The core is read in raster order. A level-0 word serves two output pixels, a
level-1 word four, and a word of level *k* serves 2\ :sup:`k+1` pixels of a
row, so the shared macro is read at most once in four cycles and the reads are
made ahead of use. Each pixel is sent on the return bus when the lane holds a
credit for the gather, and the blend stalls without one. ``out_last`` is set on
the 2,304th pixel.

5.6 Cycle Budget
----------------

With all four lanes served in turn, the cycles of one tile are listed below.
The pipeline overheads are estimates until the bench measures them.

======  =====  =========  =====  =====  ========  ==============
Levels  Land   Fill       Blend  Sum    Overhead  Pixels a clock
======  =====  =========  =====  =====  ========  ==============
3       4,096  1,280      2,304  7,680  about 80  1.19
4       4,096  1,376      2,304  7,776  about 80  1.17
5       4,096  1,400      2,304  7,800  about 80  1.17
======  =====  =========  =====  =====  ========  ==============

The four lanes then deliver 4 x 2,304 output pixels for each tile time. The
specification's goal is at least 1.15 pixels per clock.

6 Top Level
===========

6.1 Gather
----------

For each lane, the gather has an eight-entry pixel buffer, sized to the return
credit loop, and a four-pixel assembly register that takes one pixel a clock
from the buffer and returns one credit for each pixel that it takes. A full
assembly register moves as one beat into a two-beat queue. A round-robin
arbiter takes one beat a clock from the four queues into the output register
slice, whose ``m_axis_tready`` handling keeps the interface rules. A buffer
that returned its credits only when a whole beat left would hold each lane to
8 pixels in 9 cycles.

6.2 Register Bridge
-------------------

The register port's request is synchronized into ``clk``, where the access is
made. The bridge keeps the access state in the ``reg_clk`` domain:

1. An idle bridge that sees ``reg_req`` latches the address, data and
   direction and raises an internal request, which is synchronized into
   ``clk``.
2. The ``clk`` side performs the access once, captures the read data and
   raises an internal done, which is synchronized into ``reg_clk``.
3. The bridge then captures the read data into ``reg_rdata`` and raises
   ``reg_ack``.
4. When ``reg_req`` falls, the bridge lowers ``reg_ack`` and the internal
   request, and it waits for the internal done to fall before it starts
   another access.

The core reset reaches the ``reg_clk`` domain through a reset synchronizer.
Its assertion, and that of the register-port reset, drops ``reg_ack`` and
``reg_rdata`` at once. The bridge's own flip-flops take either assertion
through a further two-flop synchronizer, so that they all see it at the same
edge and an access is either started whole or not at all. While the core
reset is asserted, the bridge lowers the internal request and remembers
whether the current access had been acknowledged, which it knows two edges
after the host sampled ``reg_ack``. After the reset, an access that had not
been acknowledged is made again from step 1, and an acknowledged one waits
for ``reg_req`` to fall. The ``clk`` side starts an access only on an
internal request that it has seen low since its own reset ended, so no
access is made twice.

6.3 Register File
-----------------

The registers of the interface description, section 3, are in the ``clk``
domain at the top level. Their outputs drive the partitions' ``cfg_*`` ports
from registers.

The register file also holds the four framing error counts of
``FRAME_ERRORS`` (interface description, section 3.4). Each count is an
8-bit register of the lane's status source. In a cycle with the lane's
framing error it adds 1 unless it holds 255, a write of 1 to the lane's bit
at index 7 loads the lane's framing error of that cycle (so a clear and an
error leave 1), and the core reset clears it. The read multiplexer gives the
four counts at index 7.

``ERROR_MASK`` (interface description, section 3.5) at index 8 holds one bit
for each lane, which keeps that lane's framing errors out of ``STATUS`` and
out of the lane's count. Releases 1.2 and 1.4 added the counts and the mask
to routed tops as ECOs. From release 1.5 both are in the RTL (section 13).

7 Clocks, Resets and Modes
==========================

The clocks are ``clk`` (1.0 GHz, 1,000 ps; the layouts are built at 909 ps)
and ``reg_clk`` (200 MHz, asynchronous to ``clk``). Only the register bridge at the top level uses ``reg_clk``.

Each domain has a reset synchronizer at the top level, with asynchronous
assertion and synchronous release. The synchronized core reset reaches each
partition through registers of equal depth, so the partitions see a synchronous
reset and have no crossing. All other flip-flops reset synchronously, or not at
all where only their valid flag matters, so every flip-flop but those of the
synchronizers can be a scan flip-flop.

Each unit with idle phases has clock gates (``brb_clock_gate``, an ICG with a
test enable). Every gate's enable is forced on while its domain's reset is
asserted, because the flip-flops reset synchronously. State machines, valid
flags and credit counters are on ungated clocks.

The sign-off modes are listed below.

=========  =============  ===========  ================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ================================
func       0              0            ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns
shift      1              1            both 10 ns
capture    1              0            both 10 ns
=========  =============  ===========  ================================

7.1 Clock Tree
--------------

Each partition has its own tree from its ``clk`` pin. At the top level a tree
is built for the top's own flip-flops alone, and each partition gets a branch
of its own from a buffer beside the ``clk`` port: a chain of SLVT buffers at
most 120 um apart through the north channel to above the partition's pin, and
for lanes 0 and 2, whose pins are on the south edge, one M7 wire of about 296
um over the lane to a buffer in the south channel, since no rows lie over a
partition. The first buffer of these two branches hangs on the ``clk`` port's
net, ahead of the root buffer that drives the top's tree and the other
branches, so that their branches, the latest, skip its 20 ps at SS. The
crossing is drawn 0.16 um wide, the next width that M7 allows after its least,
because at the least width its 3.9 kohm took 52 ps at SS and FF alike and left
lane 0 after the top's mean at both corners. At 0.16 um it has 0.94 kohm and
56 fF, and takes about 22 ps.

Buffers beside each partition's pin then hold the partition back while its
flip-flops' mean arrival, its pin arrival plus the mean of its own tree
measured on its routed database, lies before the top's mean at SS, and the
buffer that makes it late comes out again. An early partition therefore ends
within one buffer before the top's mean. One such buffer (SLVT ``BUFx12``
with its wire) takes 19.4 ps at SS and 12.8 ps at FF. The arrivals are
estimated from the platform's extraction rules on global routes of the top,
made for the balance once the tree is built, and the branch buffers and pads
then stay in place. The placement estimate is not used for the balance,
because it prices the wide crossing at the capacitance of the least width.
Flat timing puts each partition's flip-flops 2 to 3 ps later than the sum of
pin arrival and partition mean, since that mean is measured from an ideal
edge at the pin.

A buffer's delay at FF is about 0.65 of its SS delay and a wire's 0.92 to
0.96, so a branch with a long wire is relatively later at FF, and the
arrivals agree exactly at SS only. Every partition input that another
partition drives is held at least 65 ps after the receiver's mean arrival at
FF, 15 ps over its budget, and every scan input 15 ps after it.

Pads can only delay a partition. A partition whose branch without any pad
reaches its flip-flops after the top's mean therefore cannot be balanced by
pads, as lane 0 was in release 1.3 (16.5 ps late at FF), because the top's
own tree came out shorter than that partition's branch and tree. Before the
pads are placed, SLVT ``BUFx12`` stages are therefore put between the
``clk`` port and the root of the top's own tree, one at a time, until no
partition is after the mean at SS. FF is judged after routing, on sign-off's
extraction, which reads the top's own trunk later than the estimates and put
lane 0 13.2 ps earlier against the mean at FF in a trial top. A partition
already after the mean at FF gets no pad. A clock gate that drives ten
flip-flops or fewer gets a buffer at its flip-flops before the tree is
built, so that the tree builder balances that branch with the others.

The balance after the tree reads the two crossings at the least width, as
sign-off's extraction reads them (``signoff/pending``,
``extraction:wide_crossings``), and the wide rule comes back before routing.
Lanes 0 and 2 then come out about 35 ps later at SS than at the drawn width.
With their branches on the port's net no stage goes ahead of the top's tree,
and the top's latest hub sets its mean.

After routing, the top is extracted as sign-off extracts it. Each lane
outside one buffer of the top's mean is moved by the smallest edit that
brings it within one buffer at both corners: a Vt swap or a new size of one
branch cell, or one to three pads more or less. The front end is placed for
the read stream instead, whose setup at SS and hold at FF both follow its
place. Of every Vt assignment of its branch's cells, the one latest at SS is
taken that leaves it before the mean at SS, at least 6 ps before it at FF
and within one buffer at both corners. An RVT stage moves the front end
about 11 ps at SS and 4 ps at FF, an SLVT pad 19 and 13 ps. No edit may make
a port path's setup at the grade's 1,000 ps miss, or miss by more.

Hold is then mended on the same extraction. Every top-level endpoint below
5 ps at FF, and every partition input below 16 ps, gets SLVT buffers before
it, and a path from a port into a partition gets one at most, since the
top's share of the read stream's budget leaves room for no second one.
Last, every port buffer whose paths keep 2 ps over their hold margin at FF
is made SLVT, which gives the read stream and the scan inputs setup at SS.

The arrivals against the top's mean in release 1.5 are listed below, as the
balance estimated them after the tree and as the routed layout gives them
with the flow's extraction (run T23). No partition was late after the tree,
so no stage went ahead of the top's tree, and the pads held the early ones
back. Every partition lies within one buffer of the mean at both corners,
lane 0 at +4.6 ps at SS and +6.9 ps at FF.

==============  =========  ========  =========  ========
Partition       SS         SS        FF         FF
                estimate   routed    estimate   routed
==============  =========  ========  =========  ========
``u_frontend``  -15.3      -11.4     -7.6       -4.2
``u_lane0``     -2.1       +4.6      +1.5       +6.9
``u_lane1``     -4.7       +5.0      -8.6       -0.9
``u_lane2``     -9.0       -2.1      -9.5       -3.7
``u_lane3``     -13.6      -5.1      -12.5      -5.8
==============  =========  ========  =========  ========

A partition early at SS gives the paths into it that much less setup time and
the paths out of it that much more, and a late one the reverse. At FF a late
partition needs its hop inputs held that much longer, since the hop minimum
counts from the receiver's mean.

Each macro's clock pin is driven by its own clock gate (section 10.2)
through one buffer, which the tree builder places within about 2 um of the
gate, and the gate's clock input is a sink of the registers' tree. A macro's
clock therefore arrives later than that of the flip-flops beside it, and the
hold repair holds their data for the macro's 50 ps hold time.

The arrivals after routing, with the flow's extraction, are listed below
(run T23). The top part runs from the ``clk`` port to the partition's pin,
and the partition part from its pin to the mean of its flip-flops.

===================  ======  =========  =======  ========  ======  =========  =======  ========
Arrival (ps)         SS top  SS inside  SS mean  SS diff.  FF top  FF inside  FF mean  FF diff.
===================  ======  =========  =======  ========  ======  =========  =======  ========
Top's flip-flops     482.1   \-         482.1    \-        326.2   \-         326.2    \-
``u_frontend``       185.5   285.1      470.7    -11.4     129.2   192.9      322.1    -4.2
``u_lane0``          232.9   253.8      486.6    +4.6      162.2   170.9      333.1    +6.9
``u_lane1``          233.3   253.8      487.1    +5.0      154.4   170.9      325.4    -0.9
``u_lane2``          226.2   253.8      480.0    -2.1      151.6   170.9      322.5    -3.7
``u_lane3``          223.2   253.8      477.0    -5.1      149.5   170.9      320.4    -5.8
===================  ======  =========  =======  ========  ======  =========  =======  ========

The top's own tree came out longer than in release 1.3 (482.1 ps at SS
against 395.1 ps), and the partitions' trees too (lane 253.8 ps against
236.5 ps, front end 285.1 ps against 256.1 ps). A partition's flip-flops
reach the top's mean through their branch, 39 to 48% of it at SS, and their
own tree, the rest.

8 Memories
==========

All SRAMs are behind the wrappers ``brb_sram_256x128`` and
``brb_regfile_128x64``. Both macros have typical-only Liberty views, so every
figure that rests on their timing is an estimate, and sign-off derates them by
10%. The project has its own simulation model of each macro, written from its
LEF and Liberty views, with a plain overwrite on write. The read data of the
``fakeram_256x128`` appears 218 ps after the clock in the typical view.

=======================  ==============  =====  ==========  =====================================
Macro                    Size (um)       Count  Where       Contents
=======================  ==============  =====  ==========  =====================================
``fakeram_256x128``      16.72 x 84.00   44     lanes       Level 0 in 8, level 1 in 2, levels 2
                                                            and up in 1
``fakeregfile_128x64``   8.36 x 33.60    4      front end   The row above, for one lane stream
=======================  ==============  =====  ==========  =====================================

9 Floorplan
===========

The partitions sit in one row in data-flow order, between a north and a south
channel, with the front end at the west edge and the gather in an east
channel. The outline follows from 52% starting utilization in each partition
(synthesized cell area plus macro area over core area) and a 2:1 die with
channels of at most 12 um. The method and the sizes are derived in the Budgets
and Outline document, section 5. The outline was fixed at RTL freeze from the
synthesized areas of the frozen RTL and is listed below.

=============  ==============================  ===========================================
Region         Place (um)                      Contents
=============  ==============================  ===========================================
Die            613.44 x 306.72                 Whole unit
West channel   x 0 to 6.048                    Read-stream port buffers
Front end      x 6.048 to 34.722               Receive flops at its west edge, lane
                                               streams, register files along its east side
Lanes 0 to 3   139.59 x 285.12 each, about     Lanes 0 and 2 in R0, lanes 1 and 3 mirrored
               2.5 apart                       (MX)
North channel  top 10.8                        Register bridge and register file, buses of
                                               lanes 1 and 3
South channel  bottom 10.8                     Buses of lanes 0 and 2, test ports
East channel   right 10.314                    Gather, output slice, output port buffers
=============  ==============================  ===========================================

Top-level signals run horizontally only in the channels, on M2, M4 and M6.
M7 is vertical and carries top-level signals across the partitions only from
north to south. The partitions route up to M6.

One lane pin map serves all four placements. Its pins are on the south edge,
the input pins in the west half and the output pins in the east half, so the
mirrored copies keep the same order from west to east with their pins on the
north edge. No lane has a feedthrough.

Inside a lane the eleven macros stand in four columns of three, three, three
and two, with their pins on the left edge on M4. Columns A and C are mirrored
(MY) and columns B and D are not, so two logic channels of 35.8 um are
each faced by two columns of pins. Level 0 uses columns A to C, and the read
capture flops sit in the middle of the logic channels. The front end is a strip
as tall as the lanes, with its four register files along its east side and
the read-stream pins and receive flops along its west edge.

10 Power
========

Each partition has its own grid up to M6, with its supply pins on M6 straps.
M6 and M8 are both horizontal, so one M8 pattern cannot reach the M6 pins of
both the plain and the mirrored lanes. The top's grid therefore has vertical M7
straps, in pairs about every 10 um, over the partitions and the channels. They
cross every partition's M6 supply straps and the M8 straps above them. M8 and
M9 carry the top's mesh, and the M7 tracks between the straps are left to
north-south signals. Supply bumps are modelled at a 50 um pitch for each rail,
as feed points on the M9 straps.

The static IR-drop limit of 2.5% of each rail is shared out as 1.5% for the
top level and 1.0% for each partition, because the drops of the levels add.
Each ``fakeram_256x128`` counts 1.2 mW and each ``fakeregfile_128x64`` 0.5 mW.

10.1 Power Budget
-----------------

The unit must draw at most 234.7 mW at TT on the sustained workload, a tenth
less than release 1.4's 260.8 mW. The target is shared out between the
levels as below. The top's share holds the buffers ahead of its clock tree.
Release 1.4's figures are those of sign-off's power check on its layouts
(run W3), each partition with its macros.

==================  ===========  =====  ======  =====  ======  ======
Level               Release 1.4  Macro  Clock   Flip-  Other   Budget
                    (mW)                        flops  logic
==================  ===========  =====  ======  =====  ======  ======
Lane, each          56.3         44.3   3.4     6.3    2.4     49.8
Front end           30.9         24.1   2.3     2.9    1.7     30.0
Top-level logic     4.6          0.0    2.1     1.6    0.9     5.5
Unit                260.8        201.2  17.9    29.6   12.2    234.7
==================  ===========  =====  ======  =====  ======  ======

The macros draw most of the power. Their Liberty views give 1.345 pJ to every
edge of each clock pin, selected or not, which is 2.69 mW a clock pin at
1 GHz, and sign-off adds the figures of section 10 to it. The workload
selects a lane's level-0 banks in 5.0 to 8.2% of cycles, its level-1 banks
in 13.2 to 16.4% and its shared macro in 11.6%, and it reads and writes each
register file of the front end in 51.2% of cycles. The power of each unit is
given in the run record.

The measures below are taken in the order of their estimated saving.

==================================================  =========  ===========  ==============================
Measure                                             Level      Estimate     Cost
                                                               (mW)
==================================================  =========  ===========  ==============================
A clock gate on each macro clock pin, opened by     lane       27.1 each    11 gates; the macro clock
the macro's access enable                                                   arrives one gate later
                                                    front end  10.5         8 gates
A clock gate for each lane register group loaded    lane       about 5.3    about 30 gates, hold
in few cycles                                                  each         multiplexers removed
Operand isolation of the tile mean                  lane       about 0.2    AND gates on the operands
The gather's buffers and output payload gated by    top        about 1.6    57 gates, hold multiplexers
their writes                                                                removed
Clock trees built from the gates, the top's tree    every      -0.2 at      buffers ahead of the top's
buffered ahead of its branches                      level      the top      tree
==================================================  =========  ===========  ==============================

The estimates bring each lane to about 23.7 mW, the front end to 20.4 mW,
the top-level logic to 3.2 mW and the unit to about 118 mW. The macro clock
gates alone bring the unit to about 142 mW.

Release 1.5 holds the macro clock gates alone. They brought each lane to
29.15 mW, the front end to 20.36 mW and the unit to 142.03 mW, with the
top-level logic at 5.06 mW (runs R13, F12 and T23). The lane's register-group
gates and the tile mean's isolation were built and left out, because their
gate enables lowered the lane's mutant results below those of release 1.4,
and the gather's gates were left out, since every budget is met without
them and, forced open in reset as section 5 requires, they change six
registers' values after a core reset (run record of power, section 10).

10.2 Clock Gates
----------------

Every clock gate is a ``brb_clock_gate`` on the kit's ICG. Its test enable is
``scan_en``, so test mode opens it, and its enable is forced on while its
domain's reset is asserted. A gate closes only the registers or macro pins
that load under its enable, so every register and every macro word holds the
same value cycle by cycle as without the gate. The gates of the design are
listed below with their enable and the share of the sustained workload's
``clk`` cycles in which they are open. The share is counted from the release
of ``rst_n`` over the workload run of the bench (24,059 cycles), and the bound
is the largest share over the copies plus one point.

=================================================  ======  =======================  ==============================  ======  =====
Gate                                               Copies  Closes                   Enable                          Share   Bound
=================================================  ======  =======================  ==============================  ======  =====
``u_laneN.u_land_gate``                            4       land registers           ``land_active``                 54.8%   55.9%
``u_laneN.u_fill_gate``                            4       mean and fill registers  ``mean_active || fill_active``  16.3%   17.4%
``u_laneN.u_blend_gate``                           4       blend registers          ``blend_active``                28.9%   30.0%
``u_laneN.u_memory.u_level0_bankB.u_clock_gate``   32      macro clock              the bank's ``ce``               5.0 to  9.2%
                                                                                                                    8.2%
``u_laneN.u_memory.u_level1_bankB.u_clock_gate``   8       macro clock              the bank's ``ce``               13.2,   17.4%
                                                                                                                    16.4%
``u_laneN.u_memory.u_upper_levels.u_clock_gate``   4       macro clock              ``shared_ce``                   11.6%   12.6%
``u_stream.u_beat_buffer.u_entryE_gate``           8       beat buffer entry E      ``entry_load[E]``               6.4%    7.5%
``u_stream.u_sequence.u_slot_gate``                4       slot registers           ``issue``                       51.9%   53.0%
``u_stream.u_sequence.u_tile_gate``                4       tile registers           ``issue & tile_start``          0.03%   1.1%
``u_stream.u_dilate.u_window_gate``                4       dilation window          ``slot_valid``                  51.9%   53.0%
``u_stream.u_dilate.u_dilated_gate``               4       dilated pixel            ``window_valid & window_emit``  51.1%   52.1%
``u_stream.u_weight.u_product_gate``               4       weight products          ``dilated_valid``               51.1%   52.1%
``u_stream.u_dispatch.g_entry[j].u_gate``          24      dispatch entry j         a product written to entry j    8.5%    9.6%
``u_stream.u_dispatch.u_dispatch_gate``            4       dispatch register        ``take``                        51.1%   52.1%
``u_stream.u_row_store.u_read_gate``               4       register file read       ``ren``                         51.1%   52.1%
                                                           clock
``u_stream.u_row_store.u_write_gate``              4       register file write      ``wen``                         51.1%   52.1%
                                                           clock
``u_gather.g_lane[i].u_gather_lane.u_pixel_gate``  4       gather pixel buffer      the lane's gather enable        28.8%   29.8%
``u_gather.g_lane[i].u_gather_lane.u_slot_gateP``  16      gather slot P            the lane's gather enable        28.8%   29.8%
``u_reg_file.g_config_gate[k].u_gate``             5       configuration register   a write at its index            0.02%   1.1%
=================================================  ======  =======================  ==============================  ======  =====

The front end's gates are listed without ``u_frontend.g_stream[i]``. Release
1.5 adds the 52 macro clock gates, 11 in each lane and 8 in the front end.
Release 1.6 loads the receive slice's two entries under an enable on the
ungated clock, so that its flip-flops are clocked with the rest of the front
end and not on a gate's own branch. The design holds no operand isolation: the
pull sum's and the divider's operands change only in cycles that use their
result, and the other measures of section 10.1 beyond the macro gates were
left out for the reasons in the run record. ``make gating-check`` runs the
workload with a monitor on every ICG, at the RTL and on each partition's
synthesized and final netlists, and fails when a gate exceeds its bound, when
a gate has no bound or when a bound matches no gate. The monitor reaches
inside the design, which sign-off's bench does not allow, so the check runs
beside the bench and not in sign-off's bench, gate simulation or mutants.


11 Test
=======

Every flip-flop is a scan flip-flop, except the flip-flops listed below. The
flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement. Each partition copy has four chains and the
top has four, which make the 24 chains of ``scan_in[23:0]`` and
``scan_out[23:0]``. The ``reg_clk`` flip-flops form chain 23 alone, so no
chain changes clock. In test mode the reset synchronizers are bypassed and
``scan_en`` opens every clock gate. The chain lengths are given in the
integration notes, section 8.2.

==============================  ===========  ==============================================
Flip-flops off the chains       Level        Reason
==============================  ===========  ==============================================
Both stages of the register     top          A synchronizer's stages must keep their
bridge's four synchronizers                  sampling behaviour
Reset synchronizers and the     top          They clear asynchronously with ``rst_n`` or
two stream enables (u_reset)                 ``reg_rst_n``, and no scan flip-flop has a clear
Spare flip-flops                every level  Unused until an ECO, inputs tied low (section 12)
==============================  ===========  ==============================================

Scan tracing fails on any other flip-flop off the chains, and on a spare
flip-flop on one. The framing error counts and the four flip-flops of
``ERROR_MASK`` are on the top's chains.

12 Spare Cells
==============

Every level holds clusters of spare cells, so that a later change of function
can be made on the metal layers alone. The flow places them after global
placement and before the clock tree, legalizes them with the other cells and
then fixes them. They carry dont_touch, so no repair sizes, moves, uses or
removes them, and they are on no scan chain and no clock net.

12.1 Cluster
------------

Each cluster stands on three neighbouring rows in 1.728 x 0.81 um and holds
the cells listed below. Every input is tied to the net of the cluster's
``TIELOx1`` and every output is open. The smallest size of each function
keeps the cluster small, and each cell's centre lies within 1.03 um of the
cluster's centre.

==================  ===========================  =====
Function            Cell                         Count
==================  ===========================  =====
2-input NAND        ``NAND2xp33_ASAP7_75t_R``    2
2-input NOR         ``NOR2xp33_ASAP7_75t_R``     2
Inverter            ``INVx1_ASAP7_75t_R``        2
AOI22               ``AOI22xp33_ASAP7_75t_R``    1
OAI22               ``OAI22xp33_ASAP7_75t_R``    1
2-input XOR         ``XOR2xp5_ASAP7_75t_R``      1
Buffer              ``BUFx2_ASAP7_75t_R``        1
Scan flip-flop      ``SDFHx1_ASAP7_75t_R``       1
Clock gate          ``ICGx1_ASAP7_75t_R``        1
Tie low             ``TIELOx1_ASAP7_75t_R``      1
==================  ===========================  =====

The instances are named ``spare_N_role`` (for example ``spare_12_nand_0``)
and the tie net ``spare_N_low``.

12.2 Spacing
------------

Every placed standard cell must lie within 20 um (Manhattan) of a cell of
each function. The placement script cuts the level's rows into bins of 1 um
and covers every bin, not only those that global placement uses, because the
clock and hold buffers of later steps go beside macro and partition pins
where it may have left no cell. A bin is covered when its centre lies within
17.5 um of a cluster's centre, so the whole bin lies within 18.5 um. With
the 1.03 um from a cluster's centre to its farthest cell, every cell then
lies within 19.53 um of each function. The clusters are put by a sweep from
west to east: the first bin not yet covered gets a cluster within reach of
it, where it covers the most bins not yet covered.

The spare cells may take at most 3% of the standard-cell area in each
partition and 5% at the top. The top's limit follows from its channels,
where its own cells stand. In a channel 9.7 um wide, a cluster at its middle
covers the whole width over only 2 x (17.5 - 4.9) = 25 um of its length. The
north and south channels are 9.7 um wide and 613.4 um long, and the rows at
the west and east edges between them are 4.7 and 9.0 um wide and 287.3 um
long, so the channels are about 1,800 um long in all. They need about 70
clusters of 1.37 um2, or 96 um2, whatever their logic and wherever they are
placed. That is 3.9% of the top's 2,459 um2 of standard cells in run T21, so
the top cannot meet the 20 um reach within 3%, and its limit is 5%.

The spare-cell report (``make spare-report``) reads each level's final DEF
and checks the content of every cluster, its ties, the area share against
the level's limit and the distance from every placed standard cell to each
function.

The clusters of release 1.3 (runs R11, F10 and T21, ``runs/release.rst``,
section 4.5) are listed below, with the farthest distance from a placed
standard cell to a function of the nearest complete cluster.

============  ========  =====  ==========  =====  =====  =============
Level         Clusters  Cells  Area (um2)  Share  Limit  Farthest (um)
============  ========  =====  ==========  =====  =====  =============
Lane (each)   73        949    100.1       1.61%  3%     18.90
Front end     28        364    38.4        0.97%  3%     19.20
Top           86        1,118  117.9       4.79%  5%     19.14
============  ========  =====  ==========  =====  =====  =============

Every level is within its limit and within the 20 um reach. The pictures of
each level in ``doc/images`` mark the clusters in green.

.. image:: images/brb_lane.png
   :width: 300
   :alt: Lane with its spare-cell clusters

12.3 Use in an ECO
------------------

A metal-only change takes spare cells from the clusters nearest to the logic
that it changes. A used gate's inputs leave the tie net for the new nets and
its output is routed, while its unused neighbours stay tied. A spare
flip-flop's ``CLK`` joins the nearest leaf net of its clock domain, its ``D``
the new logic, and its ``SE`` and ``SI`` stay tied low, so it stays off the
chains and joins the list of section 11. A spare clock gate's ``CLK`` joins
the net that drives the nearest leaf buffers of its domain, its ``SE`` joins
``scan_en`` so that test mode opens it, and its ``GCLK`` drives the new
flip-flops. A used spare keeps its place, and only the metal and via layers
of the level change.

An ECO writes down its assignment, one line for every pin of each used
spare with its net after the change, the pins that stay on the tie net
included. The spare-cell report (``scripts/spare_report.py --assignment``)
reads that list with the ECO's layout and lists the used spares by cluster
and function. It fails where the layout and the list differ: a listed spare
with a pin off its listed net, a listed spare whose inputs are all tied and
whose output is open, or an unlisted spare that is not fully tied with its
output open. ``make spare-report-eco-selftest`` shows it failing on such
faults in a copy of the top with two spare inputs moved onto a functional
net.

13 Releases
===========

Release 1.2 (commit ea2c507) added the framing error counts of section 6.3
to release 1.1's routed top as a functional ECO, with the partitions, their
views and their GDS of release 1.1. Its flow, which copied the changed
fan-in cones of the patched top's netlist into the released database, stays
in that commit.

Release 1.3 implements release 1.2's function from synthesis at every level.
Against release 1.2 it changes the following.

* The top is synthesized with the framing error counts, which make patched
  into a copy of the register file. The read register's old multiplexer of
  the ECO is gone.
* Every level holds spare-cell clusters (section 12).
* The 32 flip-flops of the framing error counts are on the top's scan chains.
* Lane 0's clock branch and that of lane 2 cross their lanes on M7 at a
  width of 0.16 um, and the balance measures the branches on global routes
  (section 7.1).
* The outline, the partition placements, the macro places, the power grid,
  the budgets, the pin maps and the ports, pins and pin order of every level
  are those of release 1.2.

Release 1.4 adds ``ERROR_MASK`` (Interface Description, section 3.5) to
release 1.3's routed top as a metal-only change on its spare cells. The
partitions, their views and their GDS are release 1.3's, and every cell of
the top keeps its master and its place, fill included.

* The register and its bench test were patches that make applied to a copy
  of the sources. 45 spare gates implement it, and the ECO's flow in that
  commit maps them onto free spares, routes the changed nets on M1 to M5
  with every other net held, and splices the new wiring into the database.
  The four mask flip-flops stayed off the scan chains.
* The change is on M1 to M5 and V1 to V4 alone. The layers from V5 up are
  unchanged by sign-off's frozen check and by the mask comparison.

Release 1.5 is built from synthesis at every level. The register file holds
the framing error counts and ``ERROR_MASK`` in its RTL, and the bench tests
both in its error mask run, which takes the place of the framing run at
every level. The four mask flip-flops are on the top's scan chains.
Releases 1.2 to 1.4 are rebuilt from their own commits, which hold their
patches, ECO flows and sign-off configurations.

Release 1.5 (commit 1010077) also changes the following against release 1.4.

* Each macro's clock pin is driven by a clock gate opened by the macro's
  access enable (section 10.2), which brings the unit from 260.8 to
  142.0 mW on the sustained workload (section 10.1).
* Synthesis offers no SLVT cells, and the layout's repairs alone use them.
* The top's flow puts buffers ahead of its own tree while a partition's
  branch reaches its flip-flops after the top's mean, and a clock gate of ten
  flip-flops or fewer gets a buffer at its flip-flops before the tree is
  built (section 7.1).
* The outline, the partition placements, the macro places, the power grid,
  the budgets, the pin maps and the ports, pins and pin order of every level
  are those of release 1.4.

Release 1.6 (commit 38e6949, runs R15, F14, T25, L19, L20 and M16 of the
release record) is the 1.1 GHz grade and changes the following against
release 1.5.

* ``clk`` runs at 909 ps in the ``func`` mode, and each level's constraints
  take that period from one setting; the port delays in ps are unchanged.
* The read stream's receive entries load under an enable on the ungated
  clock (section 10.2), and the front end holds the stream at FF by itself.
* The top's clock runs on a trunk of hubs, the gather has a clock gate for
  each pixel slot, and the partitions' trees are built of faster buffers
  and SLVT gates (section 7.1).
* The chain ports' budgets are split 40%, 35% and 25% between the tester,
  the top's wires and the partition (Budgets and Outline, section 4.5).
* The outline, the partition placements, the macro places, the power grid,
  the pin maps and the ports, pins and pin order of every level are those of
  release 1.5.

Release 1.7 (commit 3b0b90a, runs R17, F16, T28, L26 to L28 and M18 of the release record) is the
1.0 GHz grade built from release 1.6's implementation, and changes the
following against release 1.6.

* ``clk`` is signed off at 1,000 ps in the ``func`` mode, which the
  constraints of every level take by default, and the top's crossing bound
  is one core period again. Sign-off, the views, the hand-off constraints,
  power and the bench run at that period.
* The layouts are built at 909 ps (section 14).
* The front end's read-stream budget splits the window after the agent's
  650 ps as the layouts were built, 48.9 ps to the top at 1,000 ps (Budgets
  and Outline, section 4.3).
* The flow's reports after routing read an extraction made as sign-off
  makes it, and the top's partition branches are balanced on it after
  routing, by a Vt swap of the front end's pad, a smaller last pad of lane 0
  and two more pads before lane 1 (section 7.1).
* The RTL, the outline, the partition placements, the macro places, the
  power grid, the trees, the spare cells, the scan chains, the pin maps and
  the ports, pins and pin order of every level are those of release 1.6.

Release 1.8 (runs R18, F17, T29, L29 to L31 and M19 of the release record)
is the 1.0 GHz grade with two faults at the ports mended, and changes the
following against release 1.7.

* The front end records framing errors from a second count of each lane's
  beats, taken in the cycle after the port accepts them (section 4.2).
* The register bridge's flip-flops take both resets' assertion through a
  two-flop synchronizer of their own (section 6.2), and four more of its
  flip-flops stay off the scan chains (section 11).
* The front end and the top are laid out anew from their new RTL. The
  top's balance reads the lane crossings as sign-off's extraction reads
  them, and hold is mended on that extraction after routing (section 7.1).
* The lane's layout, the outline, the partition placements, the macro
  places, the power grid, the pin maps and the ports, pins and pin order of
  every level are those of release 1.7.

Release 1.9 (runs R19, F18, T30, L32 to L34 and M20 of the release record)
lays out release 1.8's RTL with a new top and changes the following against
release 1.8.

* The branches of lanes 0 and 2 start on the ``clk`` port's net, the tree
  stage adds stages ahead of the top's tree for SS alone, and none is
  needed, so the reference arrives earlier than in releases 1.7 and 1.8
  (section 7.1).
* The balance after routing places the front end for the read stream by the
  Vt of its branch's cells, and the hold stage mends the top's own endpoints
  to 5 ps and makes SLVT the port buffers that have hold to spare
  (section 7.1).
* The RTL, the lane's and the front end's layouts, the top's placement, the
  outline, the power grid, the pin maps and the ports, pins and pin order of
  every level are those of release 1.8.

14 Implementation Period
========================

Every level is synthesized and laid out with ``clk`` at 909 ps
(``flow/common/period.mk``), while sign-off and everything handed off take
the constraints' 1,000 ps. Release 1.7's layouts were release 1.6's, which
were closed at that period. Release 1.9's keep 36 ps or more of setup at SS
at 1,000 ps at every level. The same build is timed flat at 909 ps as the record of the
1.1 GHz grade. The constraints' one setting of the period gives every
period-dependent figure in both cases.

The margin was measured against a build of the same commit with every
layout stage at 1,000 ps (run W8), from the final databases and sign-off's
power at TT on the sustained workload at 1.0 GHz. The table below gives the
unit's figures, all four lanes counted.

======================================  ==========  ============  ==========
Figure                                  909 ps      1,000 ps      Cost
======================================  ==========  ============  ==========
Logic cells                             220,353     210,454       +4.7%
Standard-cell area (um2)                32,378      31,194        +3.8%
SLVT share of cells                     19.8%       8.7%          +11.1 pts
SLVT share of area                      19.1%       7.4%          +11.7 pts
Power (mW)                              145.04      142.46        +2.6 mW
Lane setup at SS, sign-off (ps)         +48.3       +23.9         \-
Lane hold at SS, sign-off (ps)          +15.0       -1.4          \-
Top setup at SS, sign-off (ps)          +52.5       +13.5         \-
======================================  ==========  ============  ==========

The lane built at 1,000 ps missed hold at SS by 1.4 ps on six input-port
registers, so a 1,000 ps build would also need a hold repair in the lane.
The 1,000 ps figure of power is the sum of the levels' own sign-off runs,
since that top's run took the partitions from their views alone.

