..
   ----------------------------------------------------------------------------
   interface.rst  Ports, registers and behaviour at the ports
   ----------------------------------------------------------------------------

=====================================
Incarnadine-BRB Interface Description
=====================================

1 Overview
==========

Incarnadine-BRB has four interfaces at its top level: the read stream from the
ISP read agent, the output stream to the compositor, the register port and the
test port. The read and output streams and the register file are in the core
clock domain (``clk``). The register port has its own clock (``reg_clk``),
which is asynchronous to ``clk``. Every behaviour that a testbench can observe
at these ports is defined in this document. The algorithm that relates output
pixels to input pixels is defined in the specification, section 3.

2 Top-Level Ports
=================

2.1 Port List
-------------

The ports of ``brb_top`` are listed below. All ports are active high unless
the name ends in ``_n``.

=====================  =====  =====  =========  ==========================================
Port                   Dir    Width  Clock      Description
=====================  =====  =====  =========  ==========================================
``clk``                in     1      (clock)    Core clock, 1.0 GHz
``rst_n``              in     1      async      Core reset, asynchronous assertion
``s_axis_tvalid``      in     1      clk        Read stream valid
``s_axis_tready``      out    1      clk        Read stream ready
``s_axis_tdata``       in     192    clk        Read stream data, four pixels
``s_axis_tdest``       in     2      clk        Read stream lane select
``s_axis_tlast``       in     1      clk        Last beat of a tile
``m_axis_tvalid``      out    1      clk        Output stream valid
``m_axis_tready``      in     1      clk        Output stream ready
``m_axis_tdata``       out    128    clk        Output stream data, four pixels
``m_axis_tid``         out    2      clk        Lane that produced the beat
``m_axis_tlast``       out    1      clk        Last beat of a lane's tile
``reg_clk``            in     1      (clock)    Register port clock, 200 MHz
``reg_rst_n``          in     1      async      Register port reset
``reg_req``            in     1      reg_clk    Request, four-phase handshake
``reg_ack``            out    1      reg_clk    Acknowledge
``reg_write``          in     1      reg_clk    1 for a write, 0 for a read
``reg_addr``           in     8      reg_clk    Byte address
``reg_wdata``          in     32     reg_clk    Write data
``reg_rdata``          out    32     reg_clk    Read data, valid while ``reg_ack`` is 1
``test_mode``          in     1      static     Scan test mode
``scan_en``            in     1      clk        Scan shift enable
``scan_in``            in     24     clk        Scan chain inputs
``scan_out``           out    24     clk        Scan chain outputs
=====================  =====  =====  =========  ==========================================

2.2 Read Stream
---------------

The read stream is an AXI4-Stream slave. A beat is transferred on a rising
edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
``s_axis_tready`` comes straight from a register and does not depend on
``s_axis_tvalid`` in the same cycle.

A tile is 64 x 64 pixels in raster order (row 0 first, column 0 first within
a row). It is sent as 1,024 beats of four pixels to one lane, chosen by
``s_axis_tdest``. Beat *b* (counted from 0) of a tile carries pixels
4\ *b* to 4\ *b* + 3, so row *y* = *b* / 16 and columns 4 (*b* mod 16) to
4 (*b* mod 16) + 3. The last beat of a tile has ``s_axis_tlast`` set.

Each pixel takes 46 bits of the beat, as follows.

===========================  =======  ===========================
Bits (pixel *i* = 0 to 3)    Field    Description
===========================  =======  ===========================
46 *i* + 9 to 46 *i*         R        Red, unsigned
46 *i* + 19 to 46 *i* + 10   G        Green, unsigned
46 *i* + 29 to 46 *i* + 20   B        Blue, unsigned
46 *i* + 45 to 46 *i* + 30   D        Depth, unsigned, larger is farther
===========================  =======  ===========================

Bits 191 to 184 are ignored.

Beats of different lanes may be interleaved in any order. Each lane accepts a
new tile only after its previous tile has been filled and blended, and the
stream has one ``s_axis_tready`` for all lanes, so a beat for a lane that is
not ready stalls the whole stream and a beat accepted behind it waits with
it. Full throughput needs the lanes to be served in turn, one beat each
(``s_axis_tdest`` 0, 1, 2, 3, 0, ...), with the tiles of the four lanes
starting in the same turn. After a cancelled tile, the agent starts that
lane's next tile in the same turn as the next tiles of the other lanes. Any
other order is processed correctly, at a lower rate.

2.3 Tile Framing
----------------

The front end counts the beats of each lane separately. The first beat
accepted for a lane after a core reset is beat 1 of a tile, and so is the
first beat after a complete tile, after an early ``s_axis_tlast`` and after
the ``s_axis_tlast`` that ends a discard.

============================================  ===============================================
Beat received for a lane                      Result
============================================  ===============================================
Beat 1,024 with ``s_axis_tlast``              The tile is complete and is processed
Beat 1 to 1,023 with ``s_axis_tlast``         The tile is cancelled, the framing error bit
                                              of the lane is set, and the next beat is beat 1
Beat 1,024 without ``s_axis_tlast``           The tile is cancelled, the framing error bit is
                                              set, and beats are discarded up to and
                                              including the next beat with ``s_axis_tlast``
============================================  ===============================================

A cancelled tile produces no output pixels, and the lane discards what it had
landed of it. Discarded beats are still accepted on the stream, are not
counted and raise no further framing error. The tile that follows a cancelled
tile is processed normally. A tile cut by a core reset is lost, and the agent
must send that tile again from its first beat. If the agent instead resumes
in the middle of the tile, the remainder is taken as a new tile, and it is
normally cancelled by its early ``s_axis_tlast``. While a core reset holds
``s_axis_tready`` at 0, the agent may withdraw a beat that it offers.

2.4 Output Stream
-----------------

The output stream is an AXI4-Stream master with back-pressure. Once
``m_axis_tvalid`` is 1 it stays 1, with all other outputs stable, until the
beat is taken with ``m_axis_tready``.

Each processed tile produces its 48 x 48 core (tile rows and columns 8 to 55)
as 576 beats of four pixels of one lane, in raster order within the tile. Beat
*k* (counted from 0) of a lane's tile carries core pixels 4\ *k* to
4\ *k* + 3. ``m_axis_tid`` gives the lane, which is the ``s_axis_tdest`` of the
tile, and ``m_axis_tlast`` is set on beat 575. Beats of different lanes are
interleaved in any order, and the order of a lane's beats is always kept. The
tiles of one lane leave in the order in which they arrived.

================  ======  ==========================
Bits              Field   Description
================  ======  ==========================
32 *i* + 9..0     R       Red of pixel *i*
32 *i* + 19..10   G       Green of pixel *i*
32 *i* + 29..20   B       Blue of pixel *i*
32 *i* + 31..30   \-      Always 0
================  ======  ==========================

2.5 Register Port
-----------------

The register port is a four-phase handshake, synchronous to ``reg_clk``. The
host samples ``reg_ack`` and ``reg_rdata`` on rising edges of ``reg_clk``.

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. These must stay stable while ``reg_req`` is 1.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data from the same edge on, until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again from the
   next edge on.

``reg_rdata`` is 0 whenever ``reg_ack`` is 0. An access takes about six
``reg_clk`` cycles from request to acknowledge at the nominal clock rates. A
write has taken effect in the ``clk`` domain before ``reg_ack`` rises. Reads
and writes take the same path, so two requests raised at the same point of
the ``reg_clk`` cycle, with the same phase of ``clk``, are performed in the
same ``clk`` cycle after the request, whether they read or write. A register
access never stalls or disturbs the streams.

2.6 Test Port
-------------

``test_mode`` is 0 in operation. With ``test_mode`` at 1, the reset
synchronizers are bypassed, every clock gate is opened by ``scan_en``, and the
scan chains shift while ``scan_en`` is 1. There are 24 chains: four in each
partition copy and four at the top level, one of which holds the ``reg_clk``
flip-flops. Their order and length are given in the integration notes, section
"Scan".

3 Registers
===========

3.1 Register Map
----------------

The registers are 32 bits wide, in the ``clk`` domain. Addresses are byte
addresses, and the two lowest address bits are ignored. A read of an address
that is not listed returns 0, and a write to it has no effect. Bits that are
not listed read 0 and ignore writes.

=======  =================  =======  ==========  ============================================================
Address  Name               Access   Reset       Fields
=======  =================  =======  ==========  ============================================================
0x00     ``ID``             RO       0x425242nn  [31:8] 0x425242, [7:0] ``PYRAMID_LEVELS`` (nn)
0x04     ``FOCUS``          RW       0x00000000  [15:0] focal depth, in depth units
0x08     ``WEIGHT_GAIN``    RW       0x00000100  [15:0] weight ramp slope, unsigned 8.8
0x0C     ``RADIUS_GAIN``    RW       0x00000100  [15:0] radius slope, unsigned 8.8
0x10     ``RADIUS_MAX``     RW       0x0000FFFF  [15:0] largest blur radius, unsigned 8.8 levels
0x14     ``FILL_COLOR``     RW       0x00000000  [9:0] R, [19:10] G, [29:20] B of an empty tile
0x18     ``STATUS``         RO, W1C  0x00000000  [3:0] framing error of lanes 0 to 3, sticky, write 1 to
                                                 clear; [7:4] lanes 0 to 3 busy (filling or blending), read
                                                 only
0x1C     ``FRAME_ERRORS``   RO, W1C  0x00000000  From release 1.2. [8k+7:8k] framing errors of lane k (k = 0
                                                 to 3) since the count was cleared, stopping at 255; a write
                                                 of 1 to bit k clears lane k's count
0x20     ``ERROR_MASK``     RW       0x00000000  From release 1.4. [3:0] bit k at 1 keeps the framing errors
                                                 of lane k out of ``STATUS`` and ``FRAME_ERRORS``
=======  =================  =======  ==========  ============================================================

In releases 1.0 and 1.1, 0x1C is not listed and reads 0. In releases 1.0 to
1.3, 0x20 is not listed and reads 0.

3.2 When Settings Take Effect
-----------------------------

``FOCUS``, ``WEIGHT_GAIN``, ``RADIUS_GAIN`` and ``RADIUS_MAX`` are copied by
each lane stream of the front end when it takes the first pixel of a tile.
``FILL_COLOR`` is copied by each lane when it takes the first pixel of a tile.
A tile is therefore processed with one set of values throughout. A write that
completes before a tile's first pixel is taken applies to that tile. A write
that completes in the same ``clk`` cycle as the copy applies from the next
tile. A write during a tile applies from the next tile of each lane.

A tile's first pixel is taken by its lane stream about 80 cycles after the
lane stream has taken the previous tile's last beat, or later where the lane
holds back the credits that the previous tile's last row needs. A write that
is acknowledged while beats 256 to 768 (counted from 0, as in section 2.2) of
a tile are being sent, with no other tile of that lane waiting, therefore
applies from the next tile of that lane.

3.3 Status Bits
---------------

A framing error sets the bit of its lane within four cycles after the
offending beat is accepted, unless ``ERROR_MASK`` holds it back (section 3.5).
A write of 1 clears a bit. If a clear and a new error fall in the
same cycle, the bit stays set. A read returns the value before any update in
the cycle of the read. The busy bits show the lane's phase as it is, and are
not sticky.

3.4 Framing Error Counts
------------------------

From release 1.2, ``FRAME_ERRORS`` counts the framing errors of each lane,
the same events that set the lane's bit of ``STATUS``. Each framing error adds
1 to its lane's count in the cycle in which it sets the status bit. A count
stops at 255 and stays there until it is cleared. A write with bit k of
``reg_wdata`` at 1 clears the count of lane k, and the other bits of the write
are ignored. If a clear and a new error of that lane fall in the same cycle,
the count is 1. A read returns the value before any update in the cycle of the
read. ``STATUS`` and ``FRAME_ERRORS`` are cleared apart: a write to one leaves
the other as it is. From release 1.4, an error that ``ERROR_MASK`` holds back
is not counted.

3.5 Error Mask
--------------

From release 1.4, ``ERROR_MASK`` lets the host keep chosen lanes out of the
framing error records, for example a lane whose read agent is under test. While
bit k is 1, a framing error of lane k neither sets bit k of ``STATUS`` nor adds
to lane k's count in ``FRAME_ERRORS``. The lane and both streams handle the
tile as they do without the mask. Only what is recorded changes, so an error
held back by the mask is not recorded later when the bit is cleared.

The mask that decides is the value of ``ERROR_MASK`` in the cycle in which the
error would set the status bit, before any write in that cycle. A write takes
effect from the next cycle. A read returns the value before any update in the
cycle of the read. Bits 31 to 4 read 0 and ignore writes.

The register port performs one access at a time, so a write of ``ERROR_MASK``
and a clear of ``STATUS`` or ``FRAME_ERRORS`` never fall in the same cycle.
Where one of them meets a framing error of lane k in the same cycle, the
outcome is as given below.

===========================================  ==============  ==================================================
Same cycle as a framing error of lane k      Mask bit k      Outcome
===========================================  ==============  ==================================================
Write of ``ERROR_MASK`` (bit k set or        0 before the    The error is recorded: bit k of ``STATUS`` is
cleared)                                     write           set and lane k's count adds 1
Write of ``ERROR_MASK`` (bit k set or        1 before the    Nothing is recorded
cleared)                                     write
Write of 1 to bit k of ``STATUS``            0               Bit k stays set
Write of 1 to bit k of ``STATUS``            1               Bit k is 0
Write of 1 to bit k of ``FRAME_ERRORS``      0               Lane k's count is 1
Write of 1 to bit k of ``FRAME_ERRORS``      1               Lane k's count is 0
===========================================  ==============  ==================================================

4 Resets
========

4.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released synchronously to ``clk``
through a two-stage synchronizer. It is distributed to the partitions through
registers of equal depth, so every partition leaves reset in the same cycle.
``s_axis_tready`` rises within 16 ``clk`` cycles after ``rst_n`` rises.

A core reset alone:

- drops every tile in flight, in the front end, the lanes and the gather,
- holds ``s_axis_tready`` and ``m_axis_tvalid`` at 0 while it lasts, and
  discards a beat that was offered on the output stream but not taken,
- sets every register of section 3 to its reset value, the framing error
  counts of ``FRAME_ERRORS`` and, from release 1.4, ``ERROR_MASK`` too,
- drops ``reg_ack`` to 0 at once, without a clock, and holds it there while
  it lasts.

A register access that was pending when the core reset came is handled by
the rules of section 4.3.

4.2 Register Port Reset
-----------------------

``reg_rst_n`` is asserted asynchronously and released synchronously to
``reg_clk``. A register-port reset alone clears the handshake: ``reg_ack`` and
``reg_rdata`` go to 0 and stay there while it lasts. It keeps the
configuration and status registers, from release 1.2 the framing error
counts and from release 1.4 ``ERROR_MASK``, and does not disturb the streams. An access
that had been requested but not acknowledged when the reset came may or may
not have been performed, so the host must repeat it. The host lowers
``reg_req`` while the reset lasts. After the reset ends, the host raises
``reg_req`` only when ``reg_ack`` is 0.

4.3 Register Accesses and Core Reset
------------------------------------

=============================================  ===========================================
State of the access when the core reset comes  Outcome
=============================================  ===========================================
``reg_req`` is 0 and no access is pending      None
Requested, not yet acknowledged                The access is performed after the core
                                               reset ends and acknowledged as usual. A
                                               write then applies to the reset registers.
Acknowledged (``reg_ack`` 1 at a ``reg_clk``   ``reg_ack`` falls, and the block waits for
edge), ``reg_req`` still 1                     ``reg_req`` to fall. The access is not
                                               repeated.
``reg_req`` raised during the core reset       Performed after the core reset ends
=============================================  ===========================================

A read that is performed after the core reset returns the reset value of its
register. The host needs no knowledge of the core reset: every request is
acknowledged exactly once.

4.4 Both Resets Together
------------------------

With both resets asserted, both rules apply. Nothing of a pending access
survives, and the first access after both resets end is performed normally.
The order in which the two resets end is free.

4.5 Transfers During Reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``s_axis_tready`` and ``m_axis_tvalid`` are 0 and no register
access is performed. During a register-port reset ``reg_ack`` is 0.

5 Partition Ports
=================

5.1 Lane
--------

Each lane copy (``u_lane0`` to ``u_lane3``) has the same ports. Every input is
registered at the port, and every output comes straight from a register.

=====================  =====  =====  ========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ========================================================
``clk``                in     1      Core clock
``rst_n``              in     1      Synchronous reset, active low
``in_valid``           in     1      A pixel is on ``in_data``
``in_data``            in     60     Dispatched pixel, section 5.3
``in_credit``          out    1      One input buffer entry freed (a pulse per entry)
``out_valid``          out    1      An output pixel is on ``out_data``
``out_data``           out    30     Output pixel, R [9:0], G [19:10], B [29:20]
``out_last``           out    1      Last pixel of the tile's core
``out_credit``         in     1      One gather buffer entry freed (a pulse per entry)
``cfg_fill_color``     in     30     ``FILL_COLOR``
``status_busy``        out    1      The lane is filling or blending
``scan_en``            in     1      Scan shift enable
``scan_in``            in     4      Scan chain inputs
``scan_out``           out    4      Scan chain outputs
=====================  =====  =====  ========================================================

5.2 Front End
-------------

=========================  =====  =====  ====================================================
Port                       Dir    Width  Description
=========================  =====  =====  ====================================================
``clk``                    in     1      Core clock
``rst_n``                  in     1      Synchronous reset, active low
``s_axis_*``               \-     \-     The read stream as at the top level, ``s_axis_tdata`` [183:0] only
``dispatch_valid``         out    4      One pixel for lane *n* on its slice of the data
``dispatch_data``          out    240    Pixel for lane *n* in bits 60 *n* + 59 to 60 *n*
``dispatch_credit``        in     4      Credit returned by lane *n*
``cfg_focus``              in     16     ``FOCUS``
``cfg_weight_gain``        in     16     ``WEIGHT_GAIN``
``cfg_radius_gain``        in     16     ``RADIUS_GAIN``
``cfg_radius_max``         in     16     ``RADIUS_MAX``
``status_frame_error``     out    4      Pulse: framing error on lane *n*
``scan_en``                in     1      Scan shift enable
``scan_in``                in     4      Scan chain inputs
``scan_out``               out    4      Scan chain outputs
=========================  =====  =====  ====================================================

5.3 Dispatched Pixel
--------------------

A dispatched pixel has the fields below.

=========  ======  ================================================
Bits       Field   Description
=========  ======  ================================================
9 to 0     R       Red, as received
19 to 10   G       Green, as received
29 to 20   B       Blue, as received
41 to 30   W       Validity weight, 0 to 4,095
57 to 42   RADIUS  Blur radius, unsigned 8.8 pyramid levels
58         FIRST   First pixel of a tile
59         LAST    Last pixel of a tile
=========  ======  ================================================

5.4 Credit Loops
----------------

The front end holds one credit counter for each lane, which starts at 8 after
reset, the depth of the lane's input buffer. It sends a pixel only with a
credit, and each ``dispatch_credit`` pulse returns one. The lane returns a
credit for each pixel that leaves its input buffer. The output side works the
same way, from a lane's ``out_valid`` to the gather's eight-entry buffer, with
``out_credit`` returning one credit for each pixel that leaves it.
