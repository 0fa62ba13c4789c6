Release 1.1
===========

Release 1.1 is the outline of r13 on the signed-off tile: 5.616 um channels, an 86.4 um spine and a die of
473.04 x 237.6 um, with force memories 1 and 2 at the east end of the spine, M8 and M9 straps every 10.8 um
and the setup round of the routed-database ECO. The RTL, the constraints and the tile's flow are those of
release 1.0.

``make signoff SIGNOFF_JOBS=14`` ran once, at commit ``d713991`` with a clean tree
(``build/built_at.txt``), in an empty build folder. The top's layout came out identical to the candidate of
r13 (the same ``final.def``). The record and the pictures were committed after it (``b36b03a``), and
``make release`` then ran at a clean commit, which wrote the top's views and the hand-off. No file that the
layouts read changed between the two commits.

.. image:: placement_tile.png
   :width: 300

The tile's placement, in 1.08 um bins from blue (empty) through green to red (full), white above 90%. The
top's placement is in r13.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - drnea_tile
     - drnea
   * - ``make signoff`` (``--record``)
     - ``SIGNOFF PASS``, 26 checks, 11 minutes with its build
     - ``SIGNOFF PASS``, 29 checks, 40 minutes with its build
   * - ``make release`` (``--release``)
     - ``SIGNOFF PASS``, 27 checks with the record compared
     - ``SIGNOFF PASS``, 30 checks with the record compared

::

    PASS  slack        48 of 48 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1604 s
            note: static, with ideal supplies: VDD over its 44 pin shapes on M9; VSS over its 44 pin shapes on M9
    SIGNOFF PASS drnea: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r12)
     - Release 1.1
   * - die
     - 498.96 x 250.56 um, 125,019 um2
     - 473.04 x 237.6 um, 112,394 um2
   * - top's rows, start and final
     - 33,750 um2, 39.2% and 58.6%
     - 26,066 um2, 50.5% and 74.1%
   * - top setup at SS, hold at FF (sign-off)
     - +40.8 ps, +5.7 ps
     - +30.4 ps, +11.3 ps
   * - flat setup and hold, functional mode
     - +19.7 ps, +4.8 ps
     - +13.0 ps (at ``in_ready``), +11.0 ps
   * - flat setup and hold, shift mode
     - +717.1 ps, +4.8 ps
     - +780.9 ps, +11.0 ps
   * - top IR drop
     - 1.23% (8.6 mV)
     - 0.95% (6.6 mV)
   * - top power on the workload
     - 126.24 mW
     - 122.67 mW
   * - top clock pin slew at TT, port skew at SS
     - 41.8 ps, 27.3 ps
     - 53.9 ps, 41.1 ps
   * - idle power against full load
     - 14.76%
     - 13.98%
   * - SLVT share over the macro
     - 3.09%
     - 1.90%
   * - state unit lanes
     - 90.1 to 96.7%
     - 93.0 to 96.9%
   * - DRC windows judged
     - 260 of 1,300
     - 231 of 1,152

The tile's figures are those of release 1.0: +25.9 ps and +10.4 ps, IR drop 0.16%, 28 of 30 and 17 of 20
mutants. The top's coverage is 99.86% of lines and 99.37% of branches, and its mutants 30 of 30 and
16 of 20.

Own checks
----------

Every own check passed but the clock report. The floorplan checks passed at both levels, the top at 50.5%
at the start. Scan flush and the reset simulation passed at both levels, and idle power read 13.98% (10.89 mW idle against 77.92 mW at full load).

The clock report fails on one listed item. Eight tiles' registers reach the clock more than 25 ps before the
top registers' mean, by up to 16.4 ps (r13 gives the figures), and the item stays in ``signoff/pending``.
``make signoff`` therefore ended with status 2 after every check had run.

Hand-off
--------

``build/handoff`` holds GDS, LEF, Liberty at SS, TT and FF for each mode with their arrival files, netlists
with and without physical cells, SPEF and the SDC of both modes, for both levels. Its manifest reads::

    commit 2d0b083e33fe41a3a8a1035cac8e3caf63f24ad6 (clean), written 2026-12-24 11:21 UTC
    layouts built by make signoff at commit d7139916fdf9cb5a194cddccd3bf60be95f0e760 (clean); views written after it at the commit above

The tile's views were written by ``make signoff`` at ``d713991``, and the top's by ``make release`` at
``2d0b083``.

``make view-check`` then read these views in a chip-level session and passed with 112 group checks and
5,584 port checks, none better in the view than in the flat run. The views read 2.7 to 33.1 ps worse than
flat in the tile and 1.9 to 20.2 ps worse at the top.

Not run
-------

The old grid (M8 and M9 every 21.6 um) was not measured on the new outline. The rectangular tile was not
built. ``tile_prog_tb`` was not run on netlists, and there is no ATPG, as in release 1.0.
