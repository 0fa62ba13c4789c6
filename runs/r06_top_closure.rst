Top closure: grid, memory clocks and pins, reset bypass, clock gates
=====================================================================

Six layouts of the top were built from the same floorplan and tile, each adding the fixes that the one
before called for. The tile was not rebuilt; its final database, views and GDS came out byte for byte as
before when it went through the new ECO stage. Timing figures are in ps: setup at SS, hold at FF, first as
the flow reads them on its own extraction and then flat across both levels (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow / flat
     - Hold, flow / flat
     - Router markers
     - Found
   * - r1
     - denser grid, memory clock twins, scan behind the tiles
     - +5.4 / +5.2
     - +8.6 / +8.6
     - 1,889
     - IR 1.32%; shift mode -8,507 on rst_n into ``cfg_clk``; 9 slew misses up to 343 ps; 10 clock pins up to 111 ps at TT
   * - r2
     - scan ports 100 ps outside in functional mode, shift-mode reset crossing, drivers sized against 280 ps
     - +24.6 / -
     - +10.2 / -
     - 1,552
     - no slew miss
   * - r3
     - clock gates from register enables (342 gates, 1,779 bits), ECO stage
     - +41.2 / +21.5
     - +9.6 / +8.9
     - 1,640
     - one slew miss of 0.16 ps, mended by the ECO stage; clock pins at most 55.8 ps at TT
   * - r4
     - vias barred at the register files' pin edge, stacked memories 0.96 um apart
     - +33.0 / +21.5
     - +7.1 / +7.1
     - 0
     - crossings: ``rst_n`` structurally reaches 490 registers
   * - r5
     - reset bypass from kit cells, reset synchronizers kept whole
     - +15.8 / +15.0
     - +5.1 / +0.8
     - 0
     - whole sign-off: two constraint checks fail (a reset exception with no path, the shift-mode reset crossing without a bound)
   * - r6
     - those two constraints mended, synthesized again
     - +64.1 / +21.5
     - +8.5 / +8.5
     - 0
     - final layout

Shift mode in r6 reads +700.9 ps setup and +8.5 ps hold, flat, with rst_n held high while the chains shift (+278.1 ps setup while rst_n was timed as a shift input).

Causes and fixes
----------------

Static drop had been 7.19% with a grid of M5 and M6 straps every 10.8 um, M7 every 21.6 um and M8 and M9
every 43.2 um, and the register files joined by one M5 strap each. Most of the drop lay in M7 and M8,
between the M9 feed straps and the spine's cells. Halving every pitch from M5 up, and giving each memory
M5 straps every 1.08 um, brought it to 1.32% (sign-off ir check on r1, limit 1.5%).

The memory clock pins had been joined to leaf nets after the tree, which slowed 228 register pins to
161 ps. A twin of the nearest leaf buffer, fed from that buffer's input, now drives each memory clock pin,
so the leaf nets keep their load.

With the top's flops ahead of the first tile of each chain, equivalence saw the tiles' ``scan_in`` pins
driven by functional registers. All of a chain's top flops now follow its last tile. The first tile of a
chain may then lie 400 um from ``scan_in``, which the stream ports' 450 ps outside could not meet
(-97 ps after repair), so the clk chains' scan ports take 100 ps outside in functional mode, where they
carry nothing.

Synthesis had left 6,118 of the top's 18,013 flops ungated, 66% gated over the top and 87.3% over the
macro. Turning the register enables into clock gates gated 1,779 more bits, which brings the macro to
90.96% (``scripts/cell_shares.py``). The remaining ungated flops load every cycle and have no enable.

The router markers at the register files came from vias landed on their pins, whose M4 landing reached the
ends of the memories' own M4 supply stripes 0.024 um behind the pins. With V3 and V4 barred 0.1 um either
side of the pin edge the router reaches the pins on M4 from the west, and 1,640 markers fell to one. That
one lay where the lower link memory's obstruction met the upper one's lowest pin, and a gap between stacked
memories cleared it.

The sign-off crossings check then found ``rst_n`` on paths to 490 registers in functional mode. Synthesis
had mapped each reset synchronizer's scan bypass as an OA222 with a consensus term, which case analysis on
``scan_mode`` cannot cut, and merged it into the logic behind. The bypass is now an inverter and an OA22 of
the kit inside the synchronizer wrapper, and timing finds no path from ``rst_n`` past the synchronizers.

Sign-off
--------

The whole sign-off of r5 passed 25 checks, among them routing (0 markers), drc, lvs, ir (1.32% on VSS,
1.32% on VDD, at ``u_res_mem_0``), clocks (port skew 37 ps against 50, clock pin slew 51.7 ps at TT against
60), slack in both modes at three corners (setup +24.6 ps at SS, hold +5.8 ps at FF), gatesim, mutants
(30 of 30, 19 of 20 in control logic), crossings, equiv and rtl. It failed exceptions and constrained on the
two constraints that r6 mends, and left size open (84,463 cells against 48,000). levels stayed open because
the tile's run was still OPEN on its mutants; the tile's own run with the new cases then passed.

::

  PASS  routing      ...
  PASS  drc          3 of 3 items passed, 3272 s
  FAIL  exceptions   2 of 3 items passed, 2352 s
          fail paths: 1 of 16 exceptions match no path in any mode: set_max_delay at constraints/drnea.func.sdc:87
  FAIL  constrained  18 of 19 items passed, 2352 s
          fail crossings/shift: clk to cfg_clk: no bound on the paths to u_cfg.ack_seen$_SDFF_PP0_/D, ...
  SIGNOFF FAIL drnea (not signed off): 25 passed; failed: constrained, exceptions; open: size, levels, record

The whole sign-off of r6, with rst_n held high in shift mode, passes 28 checks and is ``SIGNOFF OPEN`` on
size alone (84,568 cells, buffers and ties aside, against 48,000): setup +63.6 ps and hold +7.3 ps over both
modes and three corners, shift setup +714.8 ps, IR 1.32%, port skew 39.4 ps, clock pin slew 54.5 ps at TT,
0 router markers and a clean deck, and levels passes on the tile's passing run. Its figures are in
``runs/signoff.csv`` and an excerpt in ``runs/signoff_drnea.txt``.

Not checked
-----------

No ATPG pattern was run on the nine chains. The idle-power figure and the clock report come from the own
scripts named in the README, each run on the layout stated there.
