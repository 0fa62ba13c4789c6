Trial synthesis and the lane count
==================================

The tile was synthesized at the slow corner with three, four and five lanes, from the same RTL with only ``LANES`` changed, by the flow's synthesis target (``make synth-tile``), with RVT, LVT and SLVT cells and the tile's functional constraints. Slack is the synthesis estimate with ideal clocks, before placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
     - SLVT share
   * - 3
     - 13,250
     - 2,023
     - 1,880
     - -20
     - 2.8%
   * - 4
     - 16,777
     - 2,273
     - 2,358
     - -50
     - 2.9%
   * - 5
     - 20,214
     - 2,523
     - 2,853
     - -45
     - 2.3%

In every case the worst paths end at the product-stage registers of a lane (the Booth partial products and the compressor tree), and the estimate counts them as met once the layout's buffering is allowed for.

The specification sets the lane count to the one nearest 26,000 cells a tile among those whose cycle model meets 1,200 cycles on every tree. Five lanes give 20,214 cells, the nearest of the three, so ``LANES`` is 5. The cycle model's figures at each lane count are in the record of the microprogram.
