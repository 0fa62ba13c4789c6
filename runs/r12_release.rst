Release build
=============

Both levels were built in a fresh clone with an empty build folder and judged by the sign-off command, the
project's own checks and the chip-level check of the hand-off views. Every target is one of the Makefile's,
run with ``SIGNOFF_JOBS=14`` unless noted. The runs of 2026-12-24, in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start (UTC)
     - Minutes
     - Result
   * - ``make signoff``: the tile from RTL to GDS and views
     - ``1b4d420``
     - 02:07
     - 1
     - built; the tile's sign-off that followed was stopped after a minute, so that the top's clock tree could be mended first (r11)
   * - ``make signoff-tile SIGNOFF_JOBS=8``
     - ``1b4d420``
     - 02:14
     - 13
     - ``SIGNOFF PASS drnea_tile: 26 passed``, figures equal to the record
   * - ``signoff run signoff/drnea_tile.toml --release -j 6``
     - ``1b4d420``
     - 02:37
     - 17
     - ``SIGNOFF PASS drnea_tile: 27 passed``, the record check included
   * - ``make signoff-top``: the top from RTL to GDS and views, then its sign-off
     - ``98a48e7``
     - 02:57
     - 52
     - ``SIGNOFF PASS drnea: 29 passed``
   * - ``make flat-timing checks`` (niced, beside the top's sign-off)
     - ``98a48e7``
     - 03:05
     - 17
     - flat timing met; own checks failed on the two listed misses and on idle power, whose benches did not build
   * - ``make idle-power``
     - ``81f085e``
     - 03:53
     - 42
     - ``IDLE POWER PASS``, ``FIGURE idle_to_full_pct 14.76``
   * - ``signoff run signoff/drnea.toml --release``
     - ``81f085e``
     - 03:53
     - 50
     - ``SIGNOFF PASS drnea: 30 passed``, the record check included
   * - ``make view-check``, which makes ``make handoff`` first
     - ``81f085e``
     - 04:02
     - 6
     - ``view check passed: 112 group checks and 5584 port checks, none better in the view than in the flat run``
   * - ``make layout-picture``
     - ``81f085e``
     - 04:02
     - 1
     - ``runs/layout.png``

The commits after ``1b4d420`` changed only the top's clock-tree script (``98a48e7``), the idle-power script
(``81f085e``) and documents, so the tile's layout of the first step is the tile of every later step. The top
built here has the same twin count and flow slack as the scratch build of r11.

Sign-off
--------

::

    SIGNOFF PASS drnea_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS drnea_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS drnea: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS drnea: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - drnea_tile
     - drnea
     - README before (r08 to r10)
   * - setup at SS (ps)
     - +25.9
     - +40.8
     - tile +25.9; top not signed off (flat +19.7)
   * - hold at FF (ps)
     - +10.4
     - +5.7
     - tile +10.4; top not signed off (flat +9.8)
   * - static IR drop
     - 0.16%
     - 1.23% (8.6 mV)
     - tile 0.16%; top not measured
   * - DRC markers judged, router markers
     - 0, 0
     - 0 (on 260 of 1,300 windows), 0
     - tile 0, 0
   * - clock pin slew at TT, port skew (ps)
     - 27.3, 13.7
     - 41.8, 27.3
     - tile 27.3, 13.7; the top's slew at TT missed (r11)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.86%, 99.37%
     - tile 100%
   * - mutants, all and control
     - 28 of 30, 17 of 20 (27 and 15 by the system bench alone, which binds at a release)
     - 30 of 30, 16 of 20
     - tile 28 and 17
   * - power in the workload (mW)
     - 3.88
     - 126.24
     - 
   * - cells
     - 20,181 synthesized
     - 86,997 synthesized, 328,997 over all levels
     - 

The top's four control survivors (90, 91, 94, 96) are discussed in the testbench notes. The sign-off noted
that it did not try them for differences that no output uses, because the design is too large.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup +19.7 ps at SS, hold +4.8 ps at FF (``scan_in[8]`` into ``u_cfg.host_wdata[23]``, on ``cfg_clk``), against +9.8 ps before
   * - flat timing, shift
     - setup +717.1 ps, hold +4.8 ps
   * - shares
     - SLVT 3.09% over the macro (tile 1.14%, top 6.98%); flops behind clock gates 91.15% (tile 99.92%, top 76.47%)
   * - lane report
     - tile 96.5 to 98.0%, top 90.1 to 96.7%; 1,940 copies in 8 groups, 3 without need
   * - clock report
     - tile: insertion 263.2 to 282.8 ps, outside the planned 285 to 315 ps (listed), so the target stopped before the top's part, which was run on its own: ``CLOCK REPORT PASS``, the top's registers 20.4 ps after the tiles' on the mean, tile clock pins 259.6 to 289.1 ps
   * - reset simulation
     - 0 unknown cycles after the release at both levels
   * - scan flush
     - every chain of both levels, no mismatch
   * - floorplan
     - tile passed; top missed its starting utilization, 39.2% (listed)
   * - idle power
     - 14.76% after the fix to its benches' clock gate models (12.13 mW of cell power idle, 82.20 mW full; the 24 tile replays matched the RTL tiles' outputs in every cycle of their windows)

Views
-----

``make handoff`` wrote the GDS, LEF, Liberty of each mode at SS, TT and FF with their arrival files, both
netlists, the SPEF and the SDC of each mode for both levels into ``build/handoff``, with ``manifest.txt``.
The manifest names commit ``81f085e`` "with uncommitted changes", which are the record and the picture that
this build wrote into the clone. ``make view-check`` then read the views into a chip-level session and
compared every port group and port with the flat run at SS and FF in both modes: every view was worse than
flat, by 2.7 to 33.1 ps in the tile and 0.8 to 28.9 ps at the top, and never better.

``make unit`` ran afterwards in the working checkout on the same commit's sources: ``unit: 61 passed, 0 failed``
in 6.5 minutes.

Not run
-------

- ``make ci`` as a whole. CI runs it on landing.
- ``tile_prog_tb`` on the tile's netlists, and an ATPG.
