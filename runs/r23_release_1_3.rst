Spare cells (release 1.3 candidate)
===================================

The release 1.3 candidate adds spare cells to both levels, so that a late functional change can be made in metal only, on the design, tile and outline of release 1.2.1. The plan's Spare cells section derives the mix, the pitch, the reach and the cost. ``make signoff`` built both levels at commit ``9bac042`` in an empty build folder, and both give ``SIGNOFF PASS`` in their whole runs (tile 26 checks, top 29). One own check misses: in the clock report, ``u_tile_7``'s registers reach 0.8 ps outside the balance range that the top's registers give them (297.2 ps against 246.4 to 296.4 ps), so ``make signoff`` exits with status 2 and 1.3 is not released. ``make release`` was not run.

Spares
------

Each cluster holds 15 cells: two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an AO22, an XOR2, two BUFx2, one SDFHx1 scan flop and two tie cells, all RVT. Gate inputs and the flop's D are tied low, and gate outputs are open. The flop is clocked like the other ungated registers (in the tile behind the root gate, at the top on the ``clk`` port's tree), has its enable on ``scan_en`` and is stitched by location, so the chains follow the spares: the tile's two chains are 1,268 and 1,267 flops, and the top's chains 0 to 7 6,051 or 6,052. ``flow/scripts/spares.tcl`` inserts them after global placement and ahead of stitching, at places found on staggered rows over the core, and fixes them after legalization. The pictures ``runs/spares_tile.png`` and ``runs/spares_top.png`` (``make spare-pictures``) show them green.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch, rows apart
     - Clusters
     - Cells
     - Area
     - Reach target
     - Worst distance, placed and final
   * - tile
     - 35.64 um, 17.82 um
     - 15 (13 on the rows, 2 added for the reach)
     - 225
     - 23.6 um2
     - 23 um
     - 21.1 um (AO22), the same on both
   * - top
     - 64 um, 32 um
     - 28
     - 420
     - 44.1 um2
     - 40 um
     - 39.3 um (AOI21), the same on both

The floorplan and scan target check (``make floorplan-tile``, ``floorplan-top``, and the tile's placed DEF in CI) now holds every register within the reach of a spare flop and every standard cell within it of a spare of each gate kind, every spare input but the flop's clock, scan enable and scan input on a tie, no spare output in use but the chain's, every spare FIXED and every scan flop on a chain. It was seen to fail on each of its three bad inputs, on both levels' final DEFs (``scripts/spare_faults.py``)::

    caught spare_06 taken out (17 cells): miss: beyond the reach of 23.0 um: _32716_ is 28.2 um from a spare INVx1; ...
    caught spare_00_flop/D left floating: miss: 1 spare inputs are not tied (first: ['spare_00_flop/D'])
    caught spare_00_flop off its chain: miss: 1 scan flops are on no chain (first: ['spare_00_flop'])
    SPARE FAULTS PASS: the check failed on all 3 bad inputs

At the top the removed cluster left cells 57.3 um from the nearest spare.

Cost
----

``make -f tools/flow.mk DESIGN_CONFIG=flow/drnea_tile/config.mk spare-cost`` (and the top's) times each level's routed netlist at SS with the timer's default activity, so the tile's spare flops count as clocked. A tile's 15 spare flops take 0.0151 mW of clock power and its spares leak 0.00025 mW, 0.32% of the tile's leakage. The top's 28 flops take 0.0339 mW and its spares leak 0.00047 mW. Over the macro that is 0.23 mW with every clock running. In the idle window only the top's flops switch, since the tiles' root gates are off.

Against release 1.2.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (r18, r19)
     - Release 1.3
   * - sign-off, whole runs
     - PASS, tile 26, top 29
     - PASS, tile 26, top 29
   * - die, tile and top
     - 73.44 x 73.44 um, 473.04 x 237.6 um
     - the same
   * - starting utilization, spares counted
     - tile 56.3%, top 50.5%
     - tile 56.8%, top 50.7%
   * - tile setup at SS, hold at FF (sign-off)
     - +25.9 ps, +10.4 ps
     - +29.1 ps, +9.2 ps
   * - top setup at SS, hold at FF (sign-off)
     - +66.2 ps, +9.1 ps
     - +34.8 ps, +4.8 ps
   * - flat across both levels, setup, hold
     - +19.7 ps, +9.4 ps
     - +19.2 ps, +5.4 ps
   * - tile skew behind the root gate (limit 25 ps)
     - 19.6 ps
     - 15.6 ps
   * - top registers' clock arrival spread at SS
     - 45.7 ps
     - 68.5 ps (628.5 to 697.1 ps, timed flat with the tiles)
   * - flops behind clock gates, macro (tile, top's own)
     - 97.37% (99.92%, 93.09%)
     - 97.32% (99.92%, 92.95%); a tile's spare flops hang behind its root gate and count as gated, the top's 28 count as ungated
   * - idle power over the macro, against full load
     - 5.86 mW, 7.63% of 76.82 mW
     - 6.07 mW, 7.62% of 79.64 mW; the top's own cells 5.49 mW idle and 31.95 mW at full load (30.43 in 1.2.1, above the 31.53 that release 1.2 brought it below)
   * - scan flush, reset simulation, clock report, flat timing
     - pass
     - scan flush, reset simulation, flat timing (func +19.2 / +5.4 ps, shift +778.3 / +5.4 ps, tile alone +22.1 / +9.3 ps, the figures that the mended check of r26 gives on this candidate rebuilt), shares, lane report, floorplan and spare targets and idle power pass; the clock report fails on ``u_tile_7`` (see Open). The view check was not run, since ``make release`` was not

Setup at the top fell from +66.2 to +34.8 ps and hold from +9.1 to +4.8 ps, both met. The worst setup path of 1.2.1 ran inside a lane of the state unit; with the spares in, it is an ``out_ready`` port path into the result queue's clock gates, which carries four hold buffers because the port's minimum delay is 0. The worst hold path is a scan link inside the input stream (``u_stream_in.lm_wr_data[0]`` to ``[16]``). Flat across both levels, setup is within 0.5 ps of 1.2.1's and hold 4.0 ps lower. The top's tree came out less even than 1.2.1's (its registers over 68.5 ps against 45.7 ps, the memories about 40 ps ahead of them in the build before the tile's cluster bound), and neither the cause nor a fix was looked for in this build.

Fixes on the way
----------------

Four earlier builds of the candidate stopped on the own checks, each read and mended before the next:

- The lane report failed on the spare flops, which the layout adds and the clone table does not list. It now counts them and stops only on a spare flop without a tie on D, seen on a netlist with ``spare_00_flop``'s D moved to ``rst_n``.
- The tile's skew behind its root gate was 30.6 ps, against the plan's 25 ps. The spare flops had drawn clusters 35 um and more across with one to four sinks, which arrived up to 20 ps early and lengthened the whole tree (20.2 ps at the tree builder, 6.7 ps in 1.2.1). Bounding the sink clusters at 20 um across (``flow/drnea_tile/config.mk``) gave 15.6 ps, with the tile's setup and hold still met. Taking the spare flops off the tree and hanging them on twins of the nearest ungated leaf gave 58.5 ps, since those leaves lie far from most spares.
- Idle power failed its annotation floor in the tiles (98.90% of output pins, against 99.3%): the spare gates' 180 open outputs a tile have no net in the dumps. The share now counts only output pins that drive a load (195 open outputs left out in a tile). The floor's bad inputs of r19 were not run again after this change.
- Repair sized one spare flop at the top up (``spare_08_flop`` to ``SDFHx2``, on a long chain link), which the spare targets refused. Any size of the scan flop now counts, and the plan says so. A do-not-touch mark on the spare flops after the tree is built would keep them at their size; it was not tried.

Open
----

- ``u_tile_7``'s registers reach 297.2 ps on the mean, 0.8 ps above the range of 246.4 to 296.4 ps that the top's registers give them (tiles 5, 6 and 11 are within 3 ps of the edge). The tile's tree is new in this build, and the top's is built against the insertion delay in the tile's timing view. So ``make signoff`` exits with status 2, release 1.3 is not signed off, and ``make release`` was not run.
- The top's setup and hold losses above are explained by path, not mended, and the top's own full-load power rose by 1.52 mW, of which the spares explain 0.04 mW; the rest was not traced.
