Tiles balanced at the top for the slew at their pins
====================================================

``make signoff`` at ``906dcfb``, from an empty build folder, exited with status 2: both levels gave ``SIGNOFF
PASS``, but the clock report failed on ``u_tile_7``. This run finds the two causes, mends the top's clock
balance (commits ``aa23389`` and ``7a9f4c2``) and runs ``make signoff`` again from an empty build folder.

The miss
--------

The build folder was empty at the start of this session, and ``make gds-top`` at ``906dcfb`` (eight threads)
gave the clock report of r23 figure for figure: the top's registers at 663.6 ps on the mean at SS, and
``u_tile_7``'s registers 297.2 ps behind its pin, against the range of 246.4 to 296.4 ps that the top's
registers allow (the top registers' mean less the pin's arrival, less and plus the 25 ps of the tree
builder's skew target). Every tile came late, by 7.1 to 25.8 ps on the mean.

The top's clock balance (``flow/scripts/clock_balance.tcl``) takes each tile as one sink at its pin's arrival
plus the insertion delay in the tile's SS arrival file, 290.1 ps. That file is taken with the tile's own
constraints, whose ``BUFx4_ASAP7_75t_R`` gives the clock pin a slew of 20.5 ps. At the top, each of six leaf
buffers drives two tiles' pins, with 30 to 55 ps of slew, and the tiles' trees then took 292.8 to 297.2 ps
(``scripts/clock_report.tcl``'s insertion rows, from the first cells behind each pin):

.. list-table::
   :header-rows: 1

   * - Tile
     - Slew at the pin (ps)
     - Pin arrival (ps)
     - Insertion, clock report (ps)
     - Registers' mean less the top's (ps)
   * - ``u_tile_0``, ``u_tile_1``
     - 30.3, 35.2
     - 377.9, 381.2
     - 292.8, 293.9
     - +7.1, +11.5
   * - ``u_tile_2``, ``u_tile_8``
     - 37.0, 34.7
     - 379.4, 377.7
     - 294.4, 293.8
     - +10.2, +7.9
   * - ``u_tile_3``, ``u_tile_4``
     - 50.7, 51.7
     - 380.9, 382.0
     - 296.6, 296.7
     - +13.9, +15.1
   * - ``u_tile_5``, ``u_tile_11``
     - 35.8, 34.2
     - 392.9, 391.9
     - 294.1, 293.7
     - +23.4, +22.0
   * - ``u_tile_6``, ``u_tile_7``
     - 52.8, 54.8
     - 390.0, 392.2
     - 296.9, 297.2
     - +23.3, +25.8
   * - ``u_tile_9``, ``u_tile_10``
     - 50.5, 51.5
     - 383.7, 384.6
     - 296.5, 296.7
     - +16.6, +17.7

The slews are the timer's at the tiles' pins in the top's ECO database with its SPEF; the other columns are
the clock report's. The insertion follows the tile view's ``max_clock_tree_path`` (283.2 ps at 20 ps, 287.5 ps
at 40 ps, 293.2 ps at 80 ps) plus 7.4 to 7.6 ps on every tile, about 0.18 ps for each ps of slew. Taken at
290.1 ps, the tiles were 2.8 to 7.2 ps later than the balance saw them.

The rest came from the balance on global routes. There, every tile leaf was 48 to 60 ps ahead of the sinks'
mean of 705.8 ps, and the balance put three buffers after each leaf's driver, in three rounds (50 buffers on
the clock in all). Routed, the sinks' mean was 661.6 ps: the estimate on global routes had put the deep register
branches about 44 ps later than routing did, and the short tile leaves about where routing did. So the tile
leaves came out late, and the balance on routed wires, which only resizes a driver one step where every sink
of a branch lies 18 ps or more from the mean, could not take a buffer's delay back.

The fix
-------

- ``views.tcl`` writes the rising slew at the clock pin beside each arrival, as a fifth column of the
  ``.arrival`` file (20.468 ps for the tile's ``clk`` at SS, 10.461 at FF in shift mode). The views' Liberty
  files came out byte for byte as before.
- The balance takes a tile at the file's arrival plus the view's ``max_clock_tree_path`` at the pin's slew,
  less the same at the file's slew. On the final layout below, that estimate lay 1.0 to 1.2 ps under the
  clock report's mean for ``u_tile_0`` and ``u_tile_7``.
- On routed wires, a buffer that the balance on global routes put ahead of tiles alone is taken out again,
  one after another along a chain, while every tile behind it lies later than the mean by half the buffer's
  delay or more. Register leaves keep theirs, since the specification bounds no skew between the top's own
  registers.
- The top's route and ECO stages now depend on the balance script and the tile's SS arrival file.

Trials
------

The first row is the build at ``906dcfb``. Each trial ran the top again from its route stage on the same tile,
placement and tree (``make gds-top``, eight threads), and each was judged by ``make clock-report`` and ``make
flat-timing``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers taken out on routed wires
     - Tiles against the top's registers (ps)
     - Flat setup, hold of the top (ps)
   * - ``906dcfb``
     - none (not a rule yet)
     - +7.1 to +25.8, ``u_tile_7`` outside
     - +19.2, +5.4
   * - slew model, a buffer taken out ahead of any branch
     - 3 ahead of tiles (17.4 to 18.8 ps), 4 ahead of register leaves of 4 to 8 registers (32.5 to 34.3 ps)
     - -2.7 to +13.3
     - +10.1, +3.9
   * - slew model, tiles alone, the first buffer of a chain only
     - none: each tile leaf's first buffer feeds another buffer, so none was taken for a tile leaf
     - +5.2 to +17.9
     - +3.1, +3.9
   * - slew model, tiles alone, along the chain (committed)
     - the same 3 ahead of tiles
     - -2.7 to +13.3
     - +11.4, +3.9

The worst setup path in every trial was the same input path, from ``out_ready`` through 13 cells, three of them hold
buffers, to ``u_stream_out.entry_ends[1]``, a register clocked early in the top's tree (568.6 ps with the early derate).
Its input delay counts from the register nearest the mean arrival of all the ``clk`` registers (the
sign-off command's ``at_mean_arrival``), and the tiles hold 30,420 of its 48,425 registers: at 673.3 ps in the third
trial, 666.3 ps in the second and 665.0 ps in the last. The tiles' place in the tree thus moves the stream
ports' budget too; the path itself did not change. In the last trial the worst hold path was a scan link inside
the input stream (``u_stream_in.q_links[4]`` to ``load_addr[4]``).

Result
------

``make signoff`` at ``7a9f4c2``, from an empty build folder, ended with no failed target, so with status 0. It built both levels (the top byte for byte the
last trial's) and ran the sign-off command on both, flat timing, the own checks, the release 1.4 ECO, its
sign-off and the own checks on the ECO top.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - sign-off, tile
     - ``SIGNOFF PASS``, 26 checks
     - setup +29.1 ps at SS, hold +9.2 ps at FF; the tile's layout as at ``906dcfb``
   * - sign-off, top
     - ``SIGNOFF PASS``, 29 checks
     - setup +18.5 ps, hold +3.4 ps (+34.8 and +4.8 ps at ``9bac042``, r23); cell area 18,518 um2 (18,512)
   * - flat timing (``make flat-timing``)
     - pass
     - top with the tiles: functional +11.4 / +3.9 ps, shift +778.2 / +3.9 ps; tile alone +22.1 / +9.3 ps
   * - own checks (``make checks``)
     - all pass
     - clock report: tiles -2.7 to +13.3 ps from the top's registers on the mean (limit 25 ps), tile skew
       behind the root gate 15.6 ps (limit 25 ps); idle power 6.05 mW, 7.59% of 79.65 mW at full load;
       97.32% of the macro's flops behind clock gates; scan flush, reset simulation, lane report, floorplan
       and spare targets pass
   * - release 1.4 ECO (``make eco``)
     - built
     - eight spares, 20 touched nets of which 19 routed (one left with fewer than two pins), the null ECO
       byte for byte the top; the ECO stage's own timing +12.5 ps setup, +3.9 ps hold
   * - sign-off, ECO top
     - ``SIGNOFF PASS``, 30 checks
     - setup +20.0 ps, hold +3.4 ps; the first whole sign-off of the ECO
   * - flat timing and own checks on the ECO top (``make checks-eco``)
     - all pass
     - flat functional +6.9 / +3.9 ps, shift +778.2 / +3.9 ps; floorplan against the base with the eight
       spares in use, shares, reset simulation, clock report, scan flush and idle power (6.05 mW, 7.59%) pass

``runs/signoff_drnea_tile.txt``, ``signoff_drnea.txt`` and ``signoff_drnea_eco.txt`` hold the three sign-off
runs' verdict lines, and ``runs/signoff.csv`` their figures.

The top's registers now spread over 60.0 ps at SS (68.5 ps at ``906dcfb``), and the tiles lie -2.7 to +13.3
ps from them on the mean, 11.7 ps inside the limit at the nearest.

CI (``.ci/run`` with an empty HOME, six cores) at ``7a9f4c2`` passed: 11 of 11 parts in 1,094 s.
