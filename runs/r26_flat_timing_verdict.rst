Flat timing judged
==================

Flat timing is the only check of the paths across the tile boundary with the tiles' routed netlists and
parasitics. Up to this run ``scripts/flat_timing.tcl`` wrote the worst slack and the total negative slack
into a summary and printed it, but its one test of the path report, ``slack \((MET|VIOLATED)\)``, matched a
violated path too, and the script then exited 0. ``make flat-timing`` failed only on a timer error or a
missing or empty report, and the view check, which runs the same script under the hand-off constraints,
fails only where a view reads better than flat. A flat setup or hold miss would therefore have passed
``make flat-timing`` and ``make signoff``. The slew and load violator lists were printed and not judged.

The check now
-------------

Each session (mode and corner) reads the worst slack and the total negative slack from the timer's
summary and the slew and load violators from ``report_check_types``. It fails, naming level, mode, corner
and worst slack, when the worst setup slack at SS or the worst hold slack at FF is below zero, or when any
pin breaks its slew or load limit. A summary or violator list that it cannot read is a failure too. It
prints ``FIGURE flat_MODE_CORNER_setup_ps`` or ``_hold_ps``. ``make flat-timing`` runs all four sessions of
each level, fails naming every session that failed, and then fails the top-level target if either level
did. The view check's flat run uses the same script, so it fails on the same misses.

Bad inputs
----------

``make flat-timing-faults`` (commit ``ef1747a``) ran the level's functional constraints with one line added
on the release 1.3 candidate's layouts. Every session failed with the check's message, so the target
passed:

.. list-table::
   :header-rows: 1

   * - Added line
     - Tile
     - Top with the tiles
   * - ``set_clock_uncertainty -setup 80 [get_clocks clk]`` (SS)
     - ``FLAT TIMING FAIL: drnea_tile, func mode, ss corner: worst setup slack -27.9 ps is below zero (total -1248.0 ps)``
     - ``FLAT TIMING FAIL: drnea, func mode, ss corner: worst setup slack -30.8 ps is below zero (total -16140.3 ps)``
   * - ``set_clock_uncertainty -hold 25 [get_clocks clk]`` (FF)
     - ``... ff corner: worst hold slack -7.7 ps is below zero (total -289.6 ps)``
     - ``... ff corner: worst hold slack -11.6 ps is below zero (total -3670.2 ps)``
   * - ``set_max_transition 5 [all_outputs]`` (SS)
     - ``... 76 pins break their slew or load limit``
     - ``... 172 pins break their slew or load limit``

With the first file as ``FLAT_SDC`` for every session, ``make -f tools/flow.mk ... flat-timing`` on the tile
ran all four sessions and stopped with ``FLAT TIMING FAIL: drnea_tile: func:ss shift:ss`` and status 2.
Each added line shifts the figure by its own amount (80 - 30 = 50 ps of setup, 25 - 8 = 17 ps of hold)
from the real run's below.

Layouts judged again
--------------------

The build folders were empty at the start of this session, so each layout was built again by ``make
gds-top`` at eight threads: release 1.2.1 at ``f06c95b`` and the release 1.3 candidate at ``b164754``, whose
layout inputs differ from ``9bac042``'s (r23) only by an unused branch in the corner loader. The ECO top
came from ``make eco`` on the candidate: the patched copy's unit bench (63 results passing), its synthesis,
the ECO with 20 nets touched and rerouted as in r24, and the null ECO byte for byte the candidate. The
sign-off command was not run on any of these builds. Each figure below is the mended check's (``make
flat-timing``, with ``TOP_BUILD`` and ``TILE_BUILD`` naming the folder for 1.2.1 and for the ECO top):

.. list-table::
   :header-rows: 1

   * - Layout
     - Level
     - func: setup at SS, hold at FF (ps)
     - shift: setup at SS, hold at FF (ps)
     - Verdict
   * - release 1.2.1
     - top with the tiles
     - +19.7, +9.4
     - +776.1, +9.4
     - pass
   * -
     - tile alone
     - +19.7, +11.0
     - +3,660.4, +11.0
     - pass
   * - release 1.3 candidate
     - top with the tiles
     - +19.2, +5.4
     - +778.3, +5.4
     - pass
   * -
     - tile alone
     - +22.1, +9.3
     - +3,657.3, +9.3
     - pass
   * - release 1.4 ECO top
     - top with release 1.3's tiles
     - +16.3, +5.4
     - +778.3, +5.4
     - pass

No pin breaks its slew or load limit in any session. No figure is negative, so no item goes into
``signoff/pending``. The figures of release 1.2.1 and of the candidate are those that the old script printed
for the same layouts (r18, r23), so the builds repeat.

The ECO top's worst setup path is the candidate's, from ``out_ready`` into
``u_stream_out.entry_data[0][29]``. Every cell delay on it is the same; the port's reference arrival
(``clock network delay``) is 674.7 ps against 671.9 ps, which takes the 2.9 ps. Why the ECO moves the mean
arrival that the port budgets count from was not traced.

View check
----------

``make views-top`` wrote the top's views of release 1.2.1 and of the candidate, and ``make views-eco`` those
of the ECO top. ``make view-check`` then passed on each with the mended script: 112 group checks and 5,584
port checks, none better in the view than flat. Its flat runs under the hand-off constraints, which have no
driving cell on the inputs, gave:

.. list-table::
   :header-rows: 1

   * - Layout
     - Top, func setup and hold (ps)
     - Tile, func setup and hold (ps)
   * - release 1.2.1
     - +19.7, +9.4
     - +19.7, +11.0
   * - release 1.3 candidate
     - +22.1, +5.4
     - +22.1, +9.3
   * - release 1.4 ECO top
     - +22.1, +5.4
     - +22.1, +9.3

Under the hand-off constraints the worst setup path of each top lies inside a tile's lane
(``product_carry[1]`` to ``acc_ovf``, the tile alone's own worst), so the ECO top gives the candidate's
figure there.

Not run
-------

No sign-off run, own check other than flat timing and the view check, or ``make release`` ran on these
builds. The views and hand-off folders written here are scratch: the candidate's and the ECO's were not
made by ``make release``.
