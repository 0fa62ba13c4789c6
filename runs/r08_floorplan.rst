Floorplan at the specification's utilization
============================================

The tile was 75.6 um square and started at 53.1% of its rows, against the specification's 58%, and the die of 511.92 x 257.04 um (131,584 um2) was over the goal of 126,000 um2. The tile's size is now derived by the floorplan script from its synthesized cells: the largest square on the 2.16 um grid whose rows the cells and taps fill to at least 56%. That is 73.44 um (core 71.28 um) at 56.3% today. The top computes the die from the tile, the 10.8 um channels and the 2:1 ratio, and the spine is what is left, 99.36 um, which holds the 84 um force memories with their halos. The floorplan check now holds the starting utilization on the floorplan DEF with the synthesized cells, and reports the final figure only; on the 75.6 um tile it failed at 53.1%.

The routed top first missed setup by 181 ps and overflowed 9,921 gcell edges past force memory 1 with the global router's adjustment of 25% on M6 and M7; keeping 10% there routed it. Eleven long nets past the same memory missed the slew limit by up to 430 ps where their drivers had no larger size or were blocks; the slew repair now buffers such a net halfway.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r07)
     - After
   * - tile
     - 75.6 um, 53.1% at the start, 61.8% final
     - 73.44 um, 56.3% at the start, 64.7% final
   * - die
     - 511.92 x 257.04 um, 131,584 um2
     - 498.96 x 250.56 um, 125,020 um2
   * - spine's rows at the start
     - not checked at the floorplan
     - 39.2% (13,229 um2 of cells in 33,750 um2), 58.4% final
   * - tile setup and hold (sign-off)
     - +26.7 ps, +11.0 ps
     - +25.9 ps, +10.4 ps, ``SIGNOFF PASS``
   * - flat setup at SS and hold at FF
     - +21.5 ps, +8.5 ps
     - +19.7 ps, +9.8 ps
   * - tile IR drop
     - 0.11%
     - 0.16%

These layouts also carry the overlapped steps of r10 at the top. The top's starting utilization misses 52% by 12.8 points: the spine is set by the tiles and the 2:1 die, and the top's synthesized cells fill only 39% of its rows. The tile's insertion delay fell to 263 to 283 ps, below the 285 to 315 ps that the plan gives; flat timing is met. Both are listed in ``signoff/pending``. The top's whole sign-off was not run on these layouts; clock pin slew at TT at the top is not yet judged on them.
