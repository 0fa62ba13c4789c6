Clean rebuild and sign-off, and the slowest tree
================================================

``make signoff`` was run on a fresh checkout with an empty build folder, at the commit that added the
``sat_first`` case and the quadruped's register races to the testbench. It rebuilt both levels from the
RTL to GDS and views, ran the whole sign-off of the tile and then of the top, then flat timing and the
project's own checks. It took 207 minutes in all, of which the tile's flow took 1.4 and the top's 6.5.

Every figure that ``--record`` writes came out as in r06, so ``signoff.csv`` did not change. The tile
gives SIGNOFF PASS with 26 checks. The top gives SIGNOFF OPEN, with 28 checks passing and only its size
open (84,568 cells against at most 48,000). Flat timing gives +21.5 ps setup at SS and +8.5 ps hold at
FF in functional mode, and +700.9 ps and +8.5 ps in shift mode, as before. All eight own checks passed.

::

    SIGNOFF PASS drnea_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN drnea (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    FIGURE idle_to_full_pct 12.21
    checks passed

Slowest tree
------------

The cycle figure of 1,266 for ``fan6x2`` had been taken as the worst case of an accepted 12-joint tree,
but no search had been run. ``model/slowest_tree.py`` now climbs from random accepted trees by changing
one parent at a time, and finds ``nest12`` at 1,493 cycles (six restores, five saves and six leaf
loads). The limit of 1,200 cycles is therefore missed by up to 293 cycles, and the miss is listed in
``signoff/pending``.

One remedy was tried and not merged. A forward step that first restores its parent's partials was made
a single template (copy rows and forward rows scheduled together, the step's pushes after its last pop,
since the force memory has one port). In the model ``fan6x2`` then took 1,173 cycles and ``nest12``
1,381, and the system testbench passed. The top's flat setup slack fell to -8.1 ps on ``out_ready``
paths into the output stream's registers, where hold buffers had been placed. Saves and leaf loads would
still need the same treatment to meet the limit on ``nest12``, so the change was left for a review of
the whole step scheme.

Not run: ``make ci`` as a whole; CI runs it on landing.
