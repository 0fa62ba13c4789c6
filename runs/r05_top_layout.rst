First routed top with the 75.6 um tile
======================================

The top was floorplanned again around the routed tile (75.6 x 75.6 um, all 340 signal pins on its north
edge on M3) and taken for the first time through scan, clock tree, timing repair, routing and GDS merge to
a final DEF, netlist and SPEF. The floorplan follows the specification: twelve tiles in two rows of six,
the north row mirrored about x so that both rows face the spine, channels of 10.8 um, and the nine
memories unrotated in the spine with their pin edges facing the logic they serve. Rows exist in the spine
only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core (um)
     - 511.92 x 257.04 (2:1)
   * - Channels between tiles (um)
     - 10.8
   * - Spine (um)
     - 511.92 x 101.52, from y 77.76 to 179.28
   * - Cells in the final netlist (fillers and taps aside)
     - 146,145, of which 60,284 buffers (84,932 synthesized)
   * - Utilization over the die (cells, taps, memories and tiles)
     - 73% (95,437 um2)
   * - Utilization of the spine's rows (49,759 um2; cells 19,933 um2, taps and memories 6,958 um2)
     - 54.0%
   * - Scan chains 0 to 7, tiles included
     - 6,025 or 6,026 flops, of which 2,240 to 2,242 top flops
   * - Scan chain 8 (``cfg_clk``)
     - 77 flops

The starting target of 52% over the core cannot be reached. The die is set by the tiles, which alone fill
52% of it, and the memories another 5%.

Scan, clock tree and repair
---------------------------

The top's ``clk`` flops are cut by y into eight bands, the southern four for the chains whose tiles are in
the south row. In each band the flops alternate by x between a head from ``scan_in`` to the first tile and
a tail from the last tile back to ``scan_out``, so that both ports meet a flop near the west edge. A first
placement that put each chain's flops in one block by x ahead of the tiles left ``scan_out[7]`` 90 ps short
of its 450 ps budget, because the last tile's chain had to cross the whole die to the port.

The memories' clock pins were taken off ``clk`` before the tree and joined to the nearest register leaf
after it. The tiles' views give their insertion delay, so the tree delays the top's registers to the
tiles' registers:

::

  [INFO CTS-0901]  Latency 296.3 - 607.5 ps, skew 311.2 ps, largest slew at a register 67.6 ps, wire 54202 um
  clock, slow: top registers 615.5 ps mean over 18007, tile clock pins 319.1 ps mean

With the tiles' own 285 to 315 ps behind their clock pins, both register sets meet near 615 ps.

Hold repair added 14,655 buffers after the tree and 6,422 more on global routes. Most sit ahead of the
memories' inputs and on the shift paths into SI.

Causes and fixes
----------------

The first route left 1,451 router markers, all at the west pin edges of the four register files. A keep-out
of 6.48 um in front of every memory (the taps' halo) did not change them. The register file's LEF puts a
signal pin on every third M4 track, 0.024 um in front of the ends of its own M4 supply stripes, so a wire
that reaches such a pin shorts to a stripe or breaks its end-of-line rule. These markers remain.

Global routes carried two to three times the placement's wire load on some long nets, which left 232 slew
misses. ``repair_design`` on global routes buffered every net over a tile or memory for sharper edges
(75,559 buffers) and broke setup, so it was dropped. Instead the tree stage repairs the design rules with
half of each limit in hand, and the routing stage upsizes the drivers of the few nets still over the limit.

Flat timing found the reset synchronizers' removal from ``rst_n`` 31.9 ps short at FF in shift mode, where
the tester drives ``rst_n`` on the shift clock and the functional constraints cut that check. The tree and
routing stages now repair that check with the shift mode's input delay.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF hold (ps)
     - Router markers
   * - Placement, ideal clocks
     - -142
     -
     -
   * - After the tree and repair
     - -21 (repaired on global routes)
     - +10
     -
   * - Global route, repaired
     - +4.3
     - +11.0
     - no gcell edge short of tracks
   * - Routed, extracted in the flow
     - +44.2
     - +8.8
     - 1,547
   * - Flat, functional mode
     - +21.0
     - +8.8
     -
   * - Flat, shift mode
     - +497.7
     - +8.8
     -

Sign-off
--------

The whole sign-off ran on this layout with its scan nets renamed (five nets bore the name of their
inverter, ``scan_join_N``, which the netlist reader refuses). Slack (48 items over both modes and three
corners), electrical, corners, power, placement, grid, macros, antenna and crossings pass. It fails on:

- the router markers at the register files (lvs: 17 shorts and 1 open; parasitics: the open net)
- static drop of 7.19% on VDD and 6.97% on VSS at ``u_res_mem_0``, against 1.5%, because each register file
  meets the grid through one M5 strap and the die is fed over 12 M9 pin shapes a net
- rtl, equiv and gatesim, because the RTL of the register port and the reset forcing changed after the
  netlist that this layout was placed from was synthesized, and because the eight tiles that start a chain
  see the top's head flops on their ``scan_in`` pins
- clock pin slew at TT of up to 161 ps against 60 ps on 228 registers, which share a leaf with a memory
  clock pin that was joined to it after the tree
- size (86,437 cells, buffers and ties aside, against 48,000) and eight unread ``cfg_wdata`` inputs

Not checked
-----------

The routing and drc checks of that run had not reported when this record was written. No ATPG pattern was run on the nine chains, and the top's chains were not flushed in simulation. The
layout was not rebuilt from the current RTL.
