Outline at the specification's starting utilization
===================================================

Release 1.0 started the top at 39.2% of the spine's rows against 52%, with a 99.36 um spine between tile rows
of the signed-off 73.44 um tile and channels of 10.8 um. The spine only has to hold the 84 um force memories
with their clearance to the tile rows, so its height, the channel width and the tile's aspect were taken as
the free figures of the outline. The top's floorplan script now derives the outline from the synthesized
cells: it tries every channel on the 0.432 um grid up to 12 um, and takes the one that brings the top's start
nearest 52% among those whose spine holds every memory at least 1.2 um from each tile row and whose die is
within 126,000 um2. On the signed-off tile that is a 5.616 um channel, a 86.4 um spine and a die of
473.04 x 237.6 um (112,394 um2), where the top starts at 50.5% (13,156 um2 of cells and taps in 26,066 um2
of rows). Its table of candidates is in the specification, section Floorplan.

Every trial below used the signed-off tile, the release's synthesized top and the release's flow but for the
floorplan, and was judged at placement and global route before any detailed routing. The flow ran at
8 threads unless a row says 7, so placements of the same floorplan differ a little between the rows.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Force memories
     - Start
     - Placed WNS (ps)
     - Global route: die over 100%, tightest, overflow
     - Setup after repair on global routes (ps)
   * - release 1.0 outline
     - under channels 0, 2 and 4, in a 99.36 um spine
     - 39.2%
     - -150.7
     - 4.8%, 133%, 40 gcells
     - -49.5
   * - T1
     - under channels 0, 2 and 4
     - 50.6%
     - -148.6
     - 8.7%, 141% beside force memory 1, 203 gcells
     - -245.7
   * - T2a (7 threads)
     - under channels 0, 3 and 4
     - 50.6%
     - 
     - 16,937 gcells, 259%; the global route stopped
     - 
   * - T2b (7 threads)
     - channel 0; 1 beside 2, under tile column 4
     - 50.6%
     - 
     - 12.3%, 148%, 782 gcells
     - -312.8
   * - T3 (7 threads)
     - channel 0; 1 and 2 side by side at the east end
     - 49.8%
     - -31.5
     - 3.8%, 123%, 233 gcells
     - -55.7
   * - T3, as built
     - the same, the last keep-out meeting the die's edge
     - 50.5%
     - -58.4
     - 3.8%, 129%, 31 gcells
     - -145.1

In the 86.4 um spine an 84 um memory leaves 1.2 um above and below it, so it is a wall across M2 to M5 and
its crossings must climb to M6. Under the channel between tile columns 2 and 3 (T1), force memory 1 split
the state unit's store and the coefficient bank, which spread from x 120 to 480 um in both outlines. The
global route ran a net from x 196 to 253 um at 77 fF, where its length called for about 12 fF, the tightest
gcells lay in the 1.2 um gaps at the memory's ends, and setup missed by 245.7 ps after repair, against
49.5 ps on the release 1.0 outline. Moving force memory 1 east, to channel 3 (T2a) or beside force memory 2
(T2b), put the wall into the same logic further east and made it worse. With force memories 1 and 2 side by
side at the east end (T3) no wall crosses the middle of the spine, and the global route came out as good as
on the release 1.0 outline. T3 first left the last memory's keep-out past the die's edge, which the row
model had counted and the rows had not, so it started at 49.8%. The keep-out now meets the edge and the row
model clips each box to the die.

.. image:: placement_top.png
   :width: 700

The picture is the top's placement as released (r14): the cell density in 2.16 um bins, from blue (empty)
through green to red (full) and white above 90%, with the tiles and memories grey. The channels, the
memories' keep-outs and the strips beside the tiles hold no rows and show blue. From the west, the link
memories side by side, force memory 0, the result memories, the forward-state memories, and force memories
1 and 2 at the east end.

The link memories stand side by side over tile column 0. Stacked as before they take 84.96 um of the spine
and leave 0.72 um to the tiles' pins, and the floorplan script stops on that (below). The result memories
stand one above the other behind force memory 0, and the forward-state memories beside the state unit, as
before.

Routed
------

T3 as built routed with no router marker, and the flow's extraction read setup at -117.5 ps on
12 endpoints (TNS -0.73 ns): six ``u_seq.next_head`` bits, four of the sequencer's link registers and two
state entries. The paths ran through hold buffers that a skew of 93 ps at FF between two clock gates of the
sequencer had called for at the tree stage, and which the paths no longer needed (+213.7 ps hold on the path
through them). The ECO stage now mends setup misses on the routed database with its extraction: sizing and
buffering on the failing paths, hold repair after it, and new routes for every net of a cell that was added,
taken out, resized or moved (``flow/scripts/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - T3 as built
     - Setup (ps)
     - Hold (ps)
     - Router markers
   * - routed, flow's extraction
     - -117.5
     - +10.4
     - 0
   * - after the ECO round (5 ps aim), flow's extraction
     - +6.0
     - +13.4
     - 0
   * - sign-off ``--only slack``
     - +13.3
     - +12.3
     -
   * - flat timing across both levels, func mode
     - +6.0
     - +11.0
     -

The ECO added 316 buffers and 1,794 hold buffers, resized 413 cells and routed 1,176 nets again. The round
now aims 20 ps over setup, because flat timing read the worst path 7 ps below sign-off.

Power grid
----------

The same current in 23% fewer rows than at release 1.0 was estimated to raise the top's IR drop from 1.23%
to about 1.7%, against its 1.5% share. M8 and M9 carry no signals, so their straps now stand every 10.8 um
instead of 21.6 um: 44 supply pins a net instead of 23, and half the resistance above M7, at no cost to the
signal layers. Placement keeps its density of 0.60, because the spine starts at 50.5% and the
timing-driven placer raises its target to what the cells need (0.68 to 0.73 in these trials).

.. list-table::
   :header-rows: 1

   * - Layout
     - Grid (M8, M9)
     - Power counted
     - Worst static drop
   * - release 1.0 (r12)
     - every 21.6 um
     - 126.24 mW, each tile at its own run's 3.88 mW
     - 1.23% (8.6 mV)
   * - T3, ``--only power,ir``
     - every 10.8 um
     - 76.06 mW, the tiles from their timing views only
     - 0.95% (6.63 mV) on VSS
   * - candidate below, whole sign-off
     - every 10.8 um
     - 122.67 mW, each tile at 3.88 mW
     - 0.95% (6.62 mV) on VSS, 0.87% on VDD

The old grid was not measured on the new outline.

Candidate layout
----------------

The top was then built with the new grid and the 20 ps aim (the content of commit ``d713991``, in a scratch
build folder) and its whole sign-off run without ``--record``. Every check passed but ``record``, which
compares with release 1.0's record and failed on the die area, the core area and the power, as an outline
change must. Setup was +30.4 ps and hold +11.3 ps, and flat timing +13.0 ps and +11.0 ps in functional
mode (at ``in_ready``, a port path) and +780.9 ps and +11.0 ps in shift mode. The own checks passed but the
clock report, in which eight tiles' registers reach more than 25 ps before the top registers' mean (below).
Idle power read 13.98%.

Tile insertion delay
--------------------

The clock report now holds each tile's mean insertion delay, measured flat from its ``clk`` pin, within
25 ps of what would put the tile's registers on the top registers' mean arrival (specification, section
Clock trees). On the candidate the top's registers reach 30.7 ps after the tiles' on the mean, and the
tiles' mean insertion delays of 254.4 to 256.9 ps fall below the ranges of tiles 0 to 3 and 6 to 9 by up to
16.4 ps. The top's own registers spread over 151.7 ps, so their mean is set largely by its gated
subtrees. Timing across the tiles' ports is met in sign-off and flat. The item stays open.

Floorplan check on a bad input
------------------------------

With the link memories stacked and the channel set to 5.616 um, the floorplan script stops::

    Error: place.tcl, 29 outline with channel 5.616 um: link_0 is 0.720 um from the tile rows, below the
    1.200 um clearance; link_1 is 0.720 um from the tile rows, below the 1.200 um clearance

Left to choose, the same stack takes the script to a 6.48 um channel and an 88.56 um spine, at 48.7%.

The floorplan target check holds each memory's clearance too. Run on the released layout with a copy of the
top's targets that asks 1.5 um, it fails::

    FLOORPLAN FAIL: 1 target(s) missed, first: macro u_force_mem_0.u_ram is 1.200 um from the tile rows,
    below the 1.500 um clearance

Not done
--------

The rectangular tile (73.44 x 71.28 um with 4.32 um channels, near 52% at the top) was not built, because
the square tile meets both levels' targets.
