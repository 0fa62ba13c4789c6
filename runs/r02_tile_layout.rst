First routed tile at five lanes
===============================

The tile was synthesized again at five lanes and taken for the first time through scan, clock tree, routing and finishing to a GDS, a DEF and timing views. At five lanes it holds 340 signal pins and 2,523 registers, and the synthesized netlist (20,214 cells, 2,853 um2) no longer fits the die sized for four lanes at the placement density that the flow uses.

Cause and fix
-------------

The die grew from 68.256 x 64.8 um to 75.6 x 75.6 um, on the top's 0.432 um by 2.16 um grid, so that the scan netlist fills 59% of the core after placement repair and 62% after the clock tree and hold repair. The pins still fit on the north edge on M3, every 5.66 tracks.

Scan is inserted by odb edits, since the flow's own scan commands crash on ASAP7. The flops are made again as SDFH flops after the floorplan and stitched by location after global placement into two chains of 1,262 and 1,261 flops. SDFH drives QN only and each stage inverts, so the odd chain ends in an inverter and the even one in a buffer, and each ``scan_out`` repeats its ``scan_in`` after as many cycles as the chain has flops. The layout leaves ``scan_en`` free, so its port is buffered and ``repair_design`` builds a tree of 154 nets that reaches all 2,523 SE pins and the 34 clock gate test enables. The chain walk in each stage and the scan shift simulation confirm both chains.

The clock tree is one tree from ``clk`` through the root gate, with the ungated ``clk_en`` and ``rst_n`` registers on its first level. It was built with LVT buffers, a skew limit of 25 ps and clock wires estimated on M5:

::

  [INFO CTS-0901]  Latency 287.3 - 299.8 ps, skew 12.5 ps, largest slew at a register 36.2 ps, wire 5324 um

Hold repair after the tree added 655 buffers. The worst misses were at the port registers, whose inputs arrive at the mean clock arrival with no minimum delay, and on the shift paths into SI. Global routing left 8 gcell edges over the adjusted capacity, all with free tracks, and the router finished with no violation after 6 iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes, placed
     - Five lanes, routed
   * - Die (um)
     - 68.256 x 64.8
     - 75.6 x 75.6
   * - Cells (no fillers or taps)
     - 17,325
     - 22,727
   * - Cell area (um2)
     - 2,519
     - 3,308
   * - Utilization
     - 61%
     - 62%
   * - Setup slack, SS (ps)
     - +62.5 (ideal clock)
     - +26.7 (sign-off)
   * - Hold slack, FF (ps)
     -
     - +11.0 (sign-off)
   * - Router violations
     -
     - 0

Sign-off slack on the routed tile, functional mode, by corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +26.7
     - +36.9
   * - TT
     - +163.9
     - +22.1
   * - FF
     - +219.8
     - +11.0

The whole sign-off (``signoff run signoff/drnea_tile.toml --out build/signoff_tile -j 8``) ends OPEN: 20 checks pass, among them slack, clocks, electrical, routing, drc, lvs, equiv, rtl and crossings, and bench, coverage, mutants, gatesim, power, ir and record are open.

Not checked
-----------

The power, ir, gatesim, bench and mutants checks did not run, because the system testbench does not compile in Verilator (``__Vfork_1__sync`` was not declared, in the code made for a ``fork`` of the bench). The tile has no power or drop figure yet. The DRC deck ran on 36 of the die's 64 windows. The scan chains are checked by the layout's own walk and by the shift simulation only; no capture or ATPG pattern was run. The top has not been placed against the new tile size.
