..
   ----------------------------------------------------------------------------
   design_review.rst  Review findings, fixes and covering tests
   ----------------------------------------------------------------------------

===============================
Incarnadine-BRB Design Review
===============================

1 Method
========

The plan was reviewed against the requirements before design work began. Each
finding is a concrete case worked through the plan step by step, and only
faults that such a case shows are kept. A second review of the specification
added six cases, and every change that the specification makes to the plan's
architecture is reviewed the same way. Section references name the
specification and the interface description.

Severity is high where the unit gives wrong output, loses data or hangs,
medium where it misses a target or needs a rule the plan lacked, low where
the output is correct but worse than intended, and none where the case does
not hold. Tests are named by the testbench case and its options.

2 Review of the Plan
====================

The findings on the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The gather releases credits only when a whole beat leaves its
       8-entry buffer. Lane 0 sends pixels 0 to 7 in cycles 0 to 7, the
       first beat leaves at 6 and its credits arrive at 9, so the lane idles
       one cycle in nine. Blend grows from 2,304 to 2,592 cycles and the unit
       falls to about 1.14 pixels a clock.
     - high
     - A four-pixel assembly register takes one pixel a clock and returns a
       credit for each, with a two-beat queue behind it (specification 6.1).
     - Case ``workload``: ``pixels_per_cycle`` at least 1.15 and a tile time
       near 7,800 cycles
   * - R2
     - At power-up with ``rst_n`` low the lane's phase machine goes to land
       by the second edge and the push and blend clock gates close. Their
       valid, address and write-enable flops keep power-up values for over
       5,000 cycles, so a stale valid can write a level macro or raise
       ``out_valid`` with no credit.
     - high
     - Every clock-gate enable is forced on while its domain's reset is
       asserted. State machines, valid flags and credit counters are on
       ungated clocks (specification 7).
     - Four-state reset simulation with no control output unknown; netlist
       simulation from a random start state (neither written yet)
   * - R3
     - A status read is acknowledged at 10 ns, ``rst_n`` falls at 11 ns and
       clears the data, and the host completes at 15 ns with cleared data.
       If the reset ends while ``reg_req`` is high, the access repeats and
       its late acknowledge completes the host's next access.
     - high
     - Read data is captured in ``reg_clk``, and the core reset, synchronized
       into ``reg_clk``, clears ``reg_ack`` and that data. The bridge rules of
       S1 and A6 complete the fix (specification 6.2, interface 4.3).
     - Case ``workload`` with ``+core_resets=6`` (access pending, acknowledged
       or raised during the reset), also with ``+both``
   * - R4
     - ``rst_n`` pulses while each lane stream is at beat 300 of 1,024 and
       the agent resumes at beat 301. A front end that only counts stays 300
       beats off for every later tile. A missing ``s_axis_tlast`` merges two
       tiles.
     - high
     - Beats are counted for each TDEST, ``s_axis_tlast`` is checked at beat
       1,024 and a sticky framing error bit is set. The discard rules were
       changed later by S2 and S3 (interface 2.3).
     - Cases ``core_reset`` and ``framing``, each fault followed by clean
       tiles checked against the model
   * - R5
     - The weight of pixel (5, 10) needs the depth of (6, 11), 65 pixels
       later, while its color travels with the weight. A row of color for
       four lane streams is 8,192 bits of flip-flops, and the regfile as
       first planned had no room or read bandwidth for it.
     - medium
     - The lane stream's regfile holds one 64-bit word a column (color,
       depth, two-row minimum), read and written once a clock
       (specification 4.2).
     - Case ``content`` (foreground at edges and corners); back-to-back tiles
       of one lane in ``workload``
   * - R6
     - Levels 2 and 3 share one single-port macro. Level-2 push needs 128
       reads, 128 writes and 32 to 64 parent reads in its 256 cycles.
     - medium
     - The parent row is read into flip-flops, with a 4-cycle stall for each
       pair of level-2 rows. Fill takes 1,376 cycles at four levels
       (specification 5.4).
     - Tile cycle count in case ``workload``; model cycle count at 3, 4 and 5
       levels
   * - R7
     - A tile wholly inside the subject has weight 0 everywhere, so the push
       divides 0 by 0 at the coarsest level and every finer level fills from
       the result. Any 8 x 8 foreground block does the same at level 3.
     - medium
     - A quotient by 0 is 0, every coarsest pixel is filled towards the tile
       mean, and a tile with no weight takes ``FILL_COLOR`` (specification
       3.1 and 3.3, changed by A5).
     - Case ``content`` (zero weight, 8 x 8 block, extreme gains)
   * - R8
     - A focus pull rewrites ``FOCUS`` at cycle 2,000 of a land, so the four
       tiles in flight mix two focal planes with a seam at row 31.
     - medium
     - Each lane stream copies the depth settings, and each lane
       ``FILL_COLOR``, at a tile's first pixel (interface 3.2).
     - Case ``config``
   * - R9
     - The kit's ``fakeram_256x128`` model writes the new data ORed with the
       old word, and the array starts unknown, so a second write to a word
       leaves garbage.
     - medium
     - The project has its own model of each macro, with a plain overwrite
       (specification 8).
     - A macro model test that writes a word twice and reads it (not yet
       written); the bench on those models
   * - R10
     - M6 and M8 both run horizontally. With the lane's straps at y = 1.5 +
       4.32 *k* and lanes 1 and 3 mirrored, no single M8 pattern lies over
       every copy's M6 supply pins, so some pins float and the grid check
       fails.
     - medium
     - Vertical M7 straps at the top cross every partition's M6 pins and
       every M8 strap.
     - Sign-off grid and IR checks at the top; via stacks per partition
       supply pin in the floorplan check (not yet written)
   * - R11
     - With each lane at a first budget of 50.68 mW, the lanes draw
       202.7 mW, and with the front end at 30.9 and the top at 4.7 mW the
       unit draws 238.3 mW, 3.6 mW over its 234.7 mW target, while the top's
       tree only gains buffers.
     - high
     - Budgets that add up to the unit's target: 49.8 mW a lane, 30.0 mW
       for the front end and 5.5 mW for the top-level logic, each a power
       goal of its level (specification, section 10.1).
     - Sign-off's power goal at every level (runs R13, F12, T23); the
       budget table of ``runs/power.rst``, section 8
   * - R12
     - The plan gave four pyramid levels, whose phases take 7,776 cycles a
       tile, while release 1.5 holds the design to 7,751 cycles, which only
       three levels give.
     - medium
     - The depth is three levels as built (``PYRAMID_LEVELS``), the cycle
       count is taken from the bench, and the gates keep every register's
       value, so the count cannot change.
     - ``FIGURE cycles`` 7,751 and 1.189 pixels a clock in the bench at
       every level (runs R13, F12, T23); ``make register-compare`` against
       release 1.4 (run W2)
   * - R13
     - An AND gate holds the pull sum's operands outside pull cycles. A
       mutant ties its enable high, the adder switches in cycles whose
       result is unused, no output changes and the mutant survives.
     - medium
     - The specification states each gate's enable and open share with a
       bound (section 10.2), and ``make gating-check`` counts every gate's
       open cycles on the workload against it. Sign-off's bench may not
       reach inside the design, so the check runs beside it and cannot
       catch mutants inside sign-off. Release 1.5 holds no operand
       isolation, because the pull sum's and the divider's operands change
       only in cycles that use their result.
     - ``make gating-check`` and its self-test on a copy with the blend
       gate's enable tied high (run M13); the mutants of every level (runs
       R13, F12, T23)
   * - R14
     - With the framing error counts and the error mask in the RTL, make
       applies release 1.2's patch to a copy that already holds it and
       fails, and the ECO's frozen check names a database that the respin
       no longer builds.
     - medium
     - The patches, the ECO flow and its sign-off configuration leave the
       main line in the change that folds them into the RTL. Releases 1.2
       to 1.4 are rebuilt from their own commits, as the README's table of
       releases says.
     - ``make signoff`` from a fresh clone with an empty build folder
       (release 1.5's build)
   * - R15
     - The plan priced hold delay on the read stream at SS at 1.5 times its
       FF delay, the ratio of the SLVT clock buffers. The RVT ``BUFx2``
       cells that held the receive flip-flops take 2.6 to 2.8 times their
       FF delay at SS, so the 33 ps at FF of release 1.0 cost about 85 ps
       of the front end's 179 ps at 909 ps.
     - medium
     - The receive flip-flops load under an enable on the ungated clock, so
       they sit with the rest of the front end instead of on a gate's
       branch up to 34 ps late at FF. The front end alone holds the read
       stream, with SLVT buffers (1.6 to 1.7 times their FF delay at SS in
       the kit's tables) in a pass after global routing, and the top keeps
       35 ps for its port buffer (Budgets and Outline, section 4.3).
     - The speed-grade record's split of the read stream at SS (runs G1
       and I1); sign-off's slack of the front end (run F13). The read
       stream's setup at the top and in flat timing stays open (runs T24
       and L17, ``signoff/pending``)
   * - R16
     - With the port delays kept in ps, ``s_axis_tready``,
       ``m_axis_tready`` and ``scan_in`` in the ``func`` mode lose 91 ps
       of period, and the plan's table and steps left them out.
     - medium
     - The speed-grade record lists every class. The chain ports are split
       40%, 35% and 25% between the tester, the top's wires and the
       partition, since the top's wires to lane 3 took 34.5% of 909 ps
       (Budgets and Outline, section 4.5).
     - Flat timing's partition port budgets at SS and FF (run L17);
       sign-off of the top at 909 ps (run T24)
   * - R17
     - The port delays count from the reference arrival. A shorter tree
       with the chip clocked as for release 1.5 puts the read stream over
       its budget at SS and the output stream's hold at the compositor
       under zero at FF.
     - medium
     - The integration notes give the reference at SS and FF of the
       release as a change that chip integration must make, for both
       grades (Integration Notes, section 3.2).
     - The integration notes' insertion table from the release's routed
       top (run T24); ``make view-check`` against the hand-off's SDC,
       which passed once its chip wrapper took the 909 ps clock (runs M15
       and M16; it failed in run M14 with the wrapper at 1,000 ps)
   * - R18
     - The plan set its 400 ps on the mean of the top's flip-flops, which
       lies 16 to 18 ps before the reference of the port budgets, and
       credited the shorter tree with more than the derates give back.
     - low
     - The target is set on the reference pin that sign-off's constraints
       name, and the record credits the read stream with 5% of the
       insertion delay saved on each of its two clock paths.
     - The reference at SS and FF in the release record, read from
       sign-off's constraints of the top (run T24). The 400 ps is missed
       and open (``signoff/pending``)

3 Review of the Specification
=============================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A register request pending when a core reset came was never
       acknowledged. After the reset the ``clk`` side waited to see the
       request low, while the host held ``reg_req`` high until the
       acknowledge.
     - high
     - The bridge keeps the access state in ``reg_clk``. An access not yet
       acknowledged is made again after the reset, and an acknowledged one
       waits for ``reg_req`` to fall (specification 6.2, interface 4.3).
     - Case ``workload`` with ``+core_resets=6``
   * - S2
     - Every core reset discarded the first good tile of each lane, because
       beats after a reset were discarded up to the next ``s_axis_tlast``.
     - high
     - The first beat accepted for a lane after a core reset is beat 1
       (interface 2.3).
     - Case ``workload`` with ``+core_resets=6``, which sends each cut tile
       again from its first beat
   * - S3
     - A tile of the wrong length left its lane partly landed, and the next
       tile landed over the rows already stored.
     - high
     - A pixel with FIRST restarts the lane and discards everything landed,
       pulls in flight included. A broken tile emits nothing, and a beat
       1,024 without ``s_axis_tlast`` cancels the tile (specification 5.1,
       interface 2.3).
     - Case ``framing``; case ``core_reset``, resumed in mid-tile
   * - S4
     - Filled background behind an in-focus subject was emitted without
       blur, because the blend used the radius from the hole's own depth,
       which lies at the focal plane.
     - medium
     - The radius is pulled and filled with the color, and the blend uses
       the filled radius (specification 3.3).
     - Model self-test: holes in a plain background take the background's
       radius at every filled level; cases ``workload``, ``content`` and
       ``rounding`` against the model
   * - S5
     - Color premultiplied by the weight lost precision in 12 bits. At a
       weight of 16 out of 4,095 a stored color keeps 16 levels.
     - medium
     - Every level holds unmultiplied color, normalized by the divider
       during land (specification 3.3 and 5.3).
     - Model self-test: a constant-color tile at weight gains of 1 and 64
       comes out unchanged (a model that keeps premultiplied sums in 12 bits
       fails it); cases ``workload``, ``content`` and ``rounding``
   * - S6
     - The read stream's 650 ps output delay leaves ``s_axis_tready`` 320 ps
       after the clock edge (1,000 - 650 - 30), which a clock insertion delay
       of a few hundred picoseconds would use up before the flop switches.
     - none
     - The case does not hold. Sign-off counts port budgets from the mean
       clock arrival at the registers and keeps port registers within 30 ps
       of it, so insertion delay is outside the budget. The launch side
       measures 96 ps, or 131 ps with the derate and the spread, against the
       front end's 270 ps (Budgets and Outline, sections 4.2 and 4.3). The
       chip must then deliver the read agent's clock edge at the block's
       mean register arrival (Integration Notes, section 3).
     - Placement of the top (run P3): ``s_axis_tready`` at 307.7 ps of
       320 ps with budget views; port registers against the mean arrival
       and flat timing once the clock trees are built (not yet run)

4 Review of the Architecture Changes
====================================

The changes that the specification makes to the plan's architecture are
listed below with the case that led to each and what the review of the
change found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The plan divides by a reciprocal of the weight and three multiplies.
       With a 12-bit reciprocal rounded up, three children of weight 1 and
       color 4,092 give 12,276 x 1,366 / 4,096 = 4,093, above the largest
       color, and no reciprocal short of a full-width one matches a rounded
       quotient bit for bit.
     - medium
     - One pipelined long divider computes the four rounded quotients of a
       pixel in one pass for every level (specification 3.1 and 5.3). In the
       busiest row of a land it needs 1/2 + 1/4 + 1/8 + 1/16 = 15/16 pass a
       clock at five levels, and the queue for levels 2 and up evens out
       the bursts. No fault found in the change.
     - Every case against the model at 3, 4 and 5 levels; tile cycle count
   * - A2
     - The plan pulls premultiplied color (case S5).
     - medium
     - The pull keeps unmultiplied color and normalizes each level by its
       weight. A fill lies between the value and its parent, so no clamp is
       needed (specification 3.3). No fault found in the change.
     - Cases ``workload`` and ``content`` against the model
   * - A3
     - The plan blends by the pixel's own radius (case S4).
     - medium
     - The radius is pulled by weight and filled like a color channel, as
       the divider's fourth quotient. The blend position is clamped to the
       coarsest level (specification 3.3). No fault found in the change.
     - Cases ``workload`` and ``content`` (extreme radius gain) against the
       model
   * - A4
     - The plan keeps row partial sums in each level's own single-port
       macro, so the read and the write of a partial sum, and the level's
       own writes, meet on one port.
     - medium
     - The row above is read from the other bank of levels 0 and 1 (rows
       *y* and *y* - 1 never share a bank) and kept in flip-flops for levels
       2 and up (specification 5.2 and 5.3). No fault found. The row
       flip-flops number 1,024 at four levels and 1,536 at five, about 4%
       and 6% of the lane's cell estimate.
     - Every case against the model at 3, 4 and 5 levels; tile cycle count
   * - A5
     - In the plan only a zero-weight coarsest pixel takes the tile mean. A
       neighbour of weight 1 keeps its own color at full strength, so two
       pixels one weight count apart give a step that every finer level
       fills from.
     - low
     - Every coarsest pixel is filled towards the tile mean by its weight,
       the mean is taken over the coarsest level, and a tile with no weight
       takes ``FILL_COLOR`` (specification 3.3). Open: the aside in
       specification 3.3 that T_W can be 0 when valid pixels fall below the
       pull's rounding cannot occur, because the pull rounds the weight up.
       T_W is 0 only when every level-0 weight is 0.
     - Case ``content`` (zero-weight and all-background tiles); a tile with
       one low-weight pixel is not yet in a case
   * - A6
     - The plan's bridge, after a core reset, started an access only once it
       had seen ``reg_req`` low, and hung on a request pending at the reset
       (case S1).
     - high
     - The rules of specification 6.2 were worked through for a core reset
       and for a register-port reset at each step of a read and of a write.
       Every access is acknowledged once, on two conditions that the
       specification leaves implicit. The bridge never takes an internal
       done that was raised before its last reset. The ``reg_clk`` side
       leaves a core reset after the ``clk`` side, so that the ``clk`` side
       sees the request low first. This holds while the ``clk`` side's
       release, through its synchronizer and any reset registers, takes
       less than one ``reg_clk`` period (5 ns). Open: state both in
       specification 6.2.
     - Case ``workload`` with ``+core_resets=6``, ``+reg_resets=4`` and
       ``+both``
   * - A7
     - The plan discards a lane's beats through its next ``s_axis_tlast``
       after a core reset or any framing error (cases S2 and S3).
     - high
     - The framing rules of interface 2.3 and specification 5.1. An agent
       that resumes in mid-tile after a reset has the rest cancelled by its
       early ``s_axis_tlast``. A missing ``s_axis_tlast`` loses the next tile
       too, as the interface states. No fault found in the change.
     - Cases ``framing`` and ``core_reset``; case ``workload`` with
       ``+core_resets=6``
   * - A8
     - Every partition input had a minimum budget of 0 from its receiver's
       mean clock arrival. With 5% derates on about 250 ps of insertion
       delay, the mean and a port register's clock are up to 39 ps apart
       at SS and 25 ps at FF, so hold at an input register needs delay that
       costs more than twice as much setup at SS, out of 150 ps. The routed
       lane missed hold by 17 ps on 93 dispatch inputs (run R1).
     - medium
     - Inputs from another partition change no earlier than 50 ps after the
       receiver's mean arrival, and outputs to another partition may change
       30 ps before the sender's. The top delivers each hop at least 80 ps
       after the sender's mean at FF, with delay cells on short hops, where
       the hop has several hundred picoseconds of setup slack (Budgets and
       Outline, section 4.3). The top's flow holds every partition input to
       its minimum. No fault found in the change, since the read stream and
       the test ports keep 0.
     - Partition sign-off (runs R3, F2); flat timing at FF of every hop
   * - A9
     - The outline counted the macros at the area of their Liberty views
       (1,376 um\ :sup:`2` a ``fakeram_256x128``), so the lane started at
       52.8% of its core by the macros' outlines.
     - low
     - The outline counts the macros' outlines (Budgets and Outline, section
       5). The partitions are 285.12 um tall and the die 613.44 x 306.72 um,
       still 2:1 with channels of at most 12 um.
     - Level metrics (``make metrics``): starting utilization of each
       partition
   * - A10
     - The chain ports gave the tester, the top's wires and each partition
       40% of the period apiece, 120% in all, so the partitions' scan inputs
       arrived up to 264 ps after their budget at SS in the ``func`` mode
       (run L2).
     - medium
     - The chain ports are shared in every mode as 40% for the tester, 30%
       for the top's wires and 30% for the partition, whose constraints now
       give ``scan_in`` and ``scan_out`` 70% (Budgets and Outline, section
       4.5). ``scan_en`` is constant in every mode and keeps 40%. The routed
       lane and front end met the new budgets before their flows were rerun.
     - Partition sign-off (sdc and slack items); flat timing of the partition
       port paths at SS
