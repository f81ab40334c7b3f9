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
