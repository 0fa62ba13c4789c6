Integration notes
=================

tahoma-drnea is delivered as a hard macro for the ASAP7 kit. This note gives what the chip's floorplan, power, clock and timing need from it. Ports, messages and registers are in the interface specification.

Views
-----

``make handoff`` builds every view from the checkout and gathers both levels' views in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``build/drnea/final.gds``, with the twelve tiles and the kit's memory macros merged in
   * - abstract
     - ``build/drnea/views/drnea.lef``
   * - timing
     - ``build/drnea/views/drnea_ss.lib``, ``drnea_tt.lib`` and ``drnea_ff.lib``, each written in a session of its own corner
   * - netlist
     - ``build/drnea/final.v`` and the tile's ``build/drnea_tile/final.v``
   * - parasitics
     - ``build/drnea/final.spef`` and the tile's ``build/drnea_tile/final.spef``, extracted once with the kit's rules
   * - constraints
     - ``constraints/drnea.func.sdc`` and ``constraints/drnea.shift.sdc``

The memory macros' Liberty views are typical only, so every figure that depends on them carries a 10% derate and is an estimate.

Placement
---------

The macro is a 2:1 rectangle. All signal ports and both clocks lie on the west edge, on M4, within the height of the central spine. Routing inside the macro uses M1 to M7, and M8 and M9 carry only the power grid, whose straps are the supply pins. The chip's grid joins them on M9.

Power
-----

One supply (VDD, VSS). The static IR-drop budget is 2.5% of the supply for the macro as a whole, shared as 1.0% inside each tile and 1.5% in the top's grid, assuming 1.5 mW for each memory. The supply pins are the M9 straps, 1.6 um wide, VDD and VSS every 21.6 um across the die (24 straps a net). The chip must feed them so that the drop at the macro's pins stays within the chip's own share.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous. The macro's own clock tree balances its registers, including those inside the tiles, to one mean arrival. The port budgets (450 ps outside on the streams, 2.0 ns on the register port) count from that mean arrival, so the chip's constraints for these ports refer to it, as ``constraints/drnea.func.sdc`` does.

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized inside. Their minimum lengths are in the interface specification.

Test
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. Nine chains: chains 0 to 7 shift on ``clk`` through the tiles and the top's registers, chain 8 on ``cfg_clk``. Each ``scan_out`` follows its ``scan_in`` after as many cycles as its chain has flops. The tester holds ``rst_n`` high while it shifts. Capture patterns are not provided. In functional mode the scan ports carry nothing. Chains 0 to 7 are timed there with 100 ps outside the macro, so the chip drives and takes them from registers beside the west edge, and chain 8 with the register port's 2.0 ns.
