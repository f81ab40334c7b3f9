..
   ----------------------------------------------------------------------------
   mutants.rst  Mutants and the tests added for survivors
   ----------------------------------------------------------------------------

================================================
Runs M1 and M2: Mutants and the Tests They Asked
================================================

The sign-off command's mutant check was run with
``signoff run signoff/NAME.toml --only mutants`` at 3 pyramid levels. It
draws 30 mutants over all modules (26 must be caught) and 20 more in control
logic (14 must be caught). The results are listed below.

=====  =========  ==========================  ===============  =============
Run    Level      Bench                       All modules      Control logic
=====  =========  ==========================  ===============  =============
M1a    top        10 runs                     23 of 30, fail   pass
M1b    top        11 runs, ``rounding`` case  27 of 30, pass   17 of 20
M2a    lane       11 runs                     25 of 30, fail   pass
M2b    lane       11 runs, odd weight sums    26 of 30, pass   15 of 20
M2c    front end  11 runs                     27 of 30, pass   19 of 20
=====  =========  ==========================  ===============  =============

The survivors of M1a and M2a got better tests. The ``rounding`` case has a
striped tile whose radius and blue sums sit next to rounding steps, which
caught a stuck bit of the radius sum and one of a divider step. Tiles whose
coarsest weight sum is exactly 1,024 caught a stuck bit in the tile mean's
test for an empty tile. A check in the workload run that each lane stream
takes one pixel a clock while it lands caught a beat-buffer mutant that only
slowed the stream to 1.117 pixels a clock. A fourth tile of the ``rounding``
case makes every core group's weight sum odd, with the color just above a
rounding step, which caught a stuck bit in the divider's green channel.

The survivors that remain, and why no test can catch them at 3 levels, are
listed below. The reasons rest on reading the RTL and on runs of the bench
with each mutant in which lane 0's output ports were compared every cycle;
none was proved.

======  ==========================================  ==========================================
Run     Mutant                                      Why no output changes
======  ==========================================  ==========================================
M1b     lost reset of ``land_active`` in a lane     The lane sees reset on at least two edges,
                                                    and from the second one the state machine
                                                    loads the same value with or without it
M1b     ``x[0]`` stuck in the blend's boundary      ``x == 8`` already implies the low bits
        test                                        are 0 at 3 levels
M1b     a settings-copy guard of a lane stream      Shows only after a credit stall between
        that misses two pipeline stages             the last flushed pixels, which a landing
                                                    lane never causes
M2b     ``pull_done`` without its valid and level   Read only once every level-1 pull has
        terms                                       left, when the stale tag cannot match
M2b     the level-3 address and a level test in     Unreachable at 3 levels
        the fill (two mutants)
M2b     the blend clock gate's reset term           Changes only the clocking of registers
        inverted                                    that are read with a valid set in blend
======  ==========================================  ==========================================

A mutant's proof of equivalence can run out of time on a loaded machine: a
front-end run under load caught 26 and not 27, because one proof did not
finish. The lane's draw passes with no margin.

Run M3: Lane at RTL Freeze
==========================

M3 is the lane's mutant check at the frozen RTL, in the whole sign-off run R3
and once more alone while a top-level flow shared the machine, with three
times the tools' time-outs: both caught 25 of 30 in the draw over all modules
and 15 of 20 in control logic. The draw at the freeze has one survivor that
earlier draws did not have, a reset value of the fill's parent word. The five
survivors are listed below.

======================================  ==================================================
Mutant                                  Why no output changes at 3 levels
======================================  ==================================================
``pull_done`` without its valid and     As in M2b: read only once every level-1 pull has
level terms                             left, when the stale tag cannot match
the level-3 shared address              Unreachable at 3 levels
``level[0]`` stuck in the fill's        ``level`` never exceeds 2, with or without the
``level > 2`` test                      stuck bit
reset value of the fill's parent word   ``load_parents`` is never set at 3 levels (the
                                        coarsest level steps to level 1, which loads no
                                        parents), so the parent word is never read
the blend clock gate's reset term       As in M2b: it changes only the clocking of
inverted                                registers that are read with a valid set in blend
======================================  ==================================================

The reasons rest on reading the RTL. Sign-off proved none of them
equivalent within its time-outs, so the lane's mutant check stays open in
``signoff/pending``.

Run M5: Lane Phases and Output Stalls
=====================================

M5 is the lane's mutant check with one more bench run, aimed at the
conditions under which the surviving ``pull_done`` terms and the blend clock
gate's reset term could act. It was run with
``signoff run signoff/brb_lane.toml --only bench,mutants --out DIR``, once
before the change and once after it. The draw is the same as in M3, and so
are its five survivors:

.. code-block:: text

   survivor 6 (all): rtl/brb_lane_pull_upper.sv:286: 'valid && coarsest' stuck at 1 in
     'valid && coarsest && (tag.row == 5'(COARSE_LAST))', in the logic of u_pull_upper.pull_done
   survivor 16 (all): rtl/brb_lane_layout_pkg.sv:25: bit 1 of a constant inverted in
     '3'd3: shared_word = {3'b100, row[2:0], pair[1:0]};', in the logic of u_fill_ctrl.read_shared_address
   survivor 17 (all): rtl/brb_lane.sv:84: '!rst_n_q' inverted, in the logic of u_blend_gate.enable
   survivor 25 (all): rtl/brb_lane_fill_ctrl.sv:100: bit 0 of the value after 'if (fill_start) begin'
     inverted in 'if (!rst_n) begin', in the logic of u_fill_ctrl.parent_word
   survivor 27 (all): rtl/brb_lane_fill_ctrl.sv:138: u_fill_ctrl.level[0] stuck at 0 in 'level > 3'd2',
     in the logic of u_fill_ctrl.load_parents

The new ``lane_phases`` case sends lane 0 eight tiles at the settings' reset
values and places a core reset in each lane phase: in mid-pull, at the end of
land, in drain, in the tile mean, in fill, in blend with a beat held on the
output, and in idle after two back-to-back tiles. The tile after each reset
starts at once. With ``+offer_in_reset`` the bench offers its first beat while
``rst_n`` is still low, so it is taken in the first cycle that
``s_axis_tready`` allows. Beats of lanes 1 and 2 sent alone set the time of
each reset. With ``+ready=stalls`` the output stream stops for 40 to 295
cycles at a time, so the gather and the lane's output buffer fill and the
blend waits for credits. The bench also gained two checks. Each output beat is
now compared with the expected pixels in the first cycle it is offered, not
only when it is taken, because a core reset may discard a held beat. A
boundary with no tile listed after it requires both back-to-back tiles in full
at the idle reset.

The bench cannot see the lane's phase. A phase probe bound into the lane in a
local build, which is not kept, showed lane 0 at the resets as listed below.
These hits hold for the present timing of the lane and the bench only.

============================  ================================================
Target                        Lane 0 when its reset took effect
============================  ================================================
Mid-pull                      land, near pixel 2,350 of the tile
End of land                   land, 15 cycles before drain
Drain                         drain, cycle 15 of 31
Tile mean                     mean, cycle 9 of 20
Fill                          fill, cycle 704 of 1,286
Blend                         blend, cycle 823, output beat held and discarded
Idle                          idle for 1,407 cycles, both tiles sent in full
============================  ================================================

The results are listed below.

=====  ==========================  ===============  =============
Run    Bench                       All modules      Control logic
=====  ==========================  ===============  =============
M3     11 runs                     25 of 30, fail   15 of 20
M5     12 runs, ``lane_phases``    25 of 30, fail   15 of 20
=====  ==========================  ===============  =============

No survivor was caught. The reasons below rest on reading the RTL, and none
was proved.

- ``pull_done`` is read only in drain. The pull tag travels with its valid bit
  through the pull sum and the divider, and in drain the tags are those of
  level-1 row 31 and of level-2 row 15, so the first tag at row 15 and column
  15 is the valid last one. A lane enters drain only after a whole tile, since
  the front end frames the tiles, so a core reset can leave a stale tag but
  never one that is read.
- No flip-flop on the blend clock has a reset. The mutated gate differs only
  while ``blend_active`` is 0: it stays shut in reset and opens outside blend.
  The registers on that clock that load under a condition load only on an
  issue, a fetch return, a blended pixel or a send, which happen only in blend
  and never after the first edge of a reset. The others follow the core
  position, which holds still outside blend, so they agree again within three
  cycles and are read only with a valid bit set.
- The other three act only where ``load_parents`` is set, which never happens
  at 3 levels (run M3).

Mutants 6 and 17 were also applied by hand to a copy of the RTL in a local
build. Every output port of the four lanes and of the top level was compared
with the unmutated RTL in every cycle from cycle 41, in all twelve runs
(97,000 to 297,000 lines a run), and no line differed. An inverted bit of the
lane's ``out_data``, compared in the same way to check the method, differed in
49,084 lines of the ``lane_phases`` run.

Each new check was seen to fail once. A copy of the case in which bit 0 of
lane 0's expected pixel 9,716, the first pixel of the beat held at the blend
reset, was inverted failed with
``lane 0 tile 4 pixel (28,18), index 9716: expected 18190e42, got 18190e43``,
while the same bench with the comparison at the transfer passed. A first
version of the case with longer stalls ended the idle wait too early and
failed with ``lane 0 stopped at pixel 15324 at the core reset, 16128 were
required``.

The added run simulates about 55,700 ``clk`` cycles, in 0.6 s to 1.3 s as the
machine's load varied. The lane's bench check took 27.2 s before and 28.0 s
after. The function checks of the three levels, with the top's mutants, took
306 s before and 271 s after with other runs on the machine, so the change is
lost in the load. The lane's mutant check stays open in ``signoff/pending``
with 25 of 30.
