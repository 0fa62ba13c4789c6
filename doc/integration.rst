Integration notes
=================

tahoma-drnea is delivered as a hard macro for the ASAP7 kit. This note gives what the chip's floorplan, power, clock and timing need from it. Ports, messages and registers are in the interface specification.

Views
-----

``make handoff`` builds the views from the checkout and gathers both levels' views in ``build/handoff``, with ``manifest.txt``, which gives the commit, the date of each level's layout, whether its synthesis read the commit's RTL and constraints, and the sha256 checksum and the maker of every file. The top (``drnea``) is what the chip places. The tile's views (``drnea_tile``) are those that the top's own flow and sign-off read.

.. list-table::
   :header-rows: 1

   * - View
     - File (``NAME`` is ``drnea`` or ``drnea_tile``)
     - Written by
   * - layout
     - ``NAME.gds``; the top's holds the twelve tiles and empty cells for the nine memories, whose kit has no layout
     - the layout flow's GDS merge
   * - abstract
     - ``NAME.lef``
     - ``flow/scripts/views.tcl``
   * - timing, functional mode
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - ``flow/scripts/views.tcl``, one session for each corner and mode
   * - timing, shift mode
     - ``NAME_shift_ss.lib``, ``NAME_shift_tt.lib``, ``NAME_shift_ff.lib``
     - as above
   * - clock arrival of each view
     - ``NAME_ss.arrival`` and so on, beside each Liberty view
     - as above
   * - netlist
     - ``NAME.v`` without and ``NAME_physical.v`` with fillers and tap cells (the layout has no decap cells)
     - the finishing stage and ``flow/scripts/views.tcl``
   * - parasitics
     - ``NAME.spef``
     - the finishing stage's extraction
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - ``flow/scripts/view_sdc.tcl``, from ``constraints/NAME.MODE.sdc``

The kit has one set of extraction rules, which sign-off applies at SS, TT and FF alike, so one SPEF serves all three corners. The constraint files are the sign-off constraints as the timer reads them on the extracted layout at SS. The sign-off procedures that the committed constraints source are resolved there, so the files stand alone, and each port delay names its reference register with ``-reference_pin``.

The Liberty views are extracted timing models. Each was written in a session that loaded only its own corner, because with several corners loaded the fast view took the slow clock-to-output delay. They are written from constraints without ``set_driving_cell``, because the model would otherwise count the clock port's driver into every arc. The two modes need views of their own, because in shift mode ``scan_mode`` opens the reset synchronizers' bypass, which gives a path from ``cfg_rst_n`` to ``cfg_ack`` that the functional view does not have. Every check and late delay of a view is 3 ps larger, and every early delay 3 ps smaller, than the model gave, to cover the differences from flat timing that the view check found at the top (see below).

Reading the views in
--------------------

The chip reads ``NAME.lef`` with the kit's LEFs, and in each timing session the Liberty view of that mode and corner. The macro's ports are then constrained from the mode's hand-off SDC as follows.

- Clocks, uncertainty, case analysis, drivers, loads and the global derates apply at the chip's ports as written. The 10% derates on the memories stay inside the macro and are not applied again.
- Each port delay counts from the macro's clock pin, plus the arrival in the view's ``.arrival`` file for that clock: the late arrival for an input's ``-max`` delay and an output's ``-min`` delay, and the early arrival otherwise. An input's delay is the SDC's value plus the arrival. An output's delay is the SDC's value less the arrival. Use ``-reference_pin MACRO/clk`` (or ``MACRO/cfg_clk``).
- ``rst_n`` in functional mode takes ``set_max_delay 1000 -ignore_clock_latency`` from its source to the macro's pin and ``set_false_path -hold`` (see Exceptions). In shift mode it is held high.
- The clock crossings' exceptions need nothing at the chip.

Each Liberty view has its ``.arrival`` file beside it, which gives for each clock the early and late arrival, in ps, from the clock pin to the register that the port delays count from, that register's name, and the rising slew in ps at the clock pin that the arrivals were taken with. The chip must take the arrivals from the files handed off with the views it reads. The arrival is taken with the SDC's ``BUFx4_ASAP7_75t_R`` driving the clock pin. A slower clock edge at the pin lengthens the macro's tree a little, so the chip's clock should reach the pin with about the file's slew (20.5 ps for the tile's ``clk`` at SS, r28). In the tile the tree grows by about 0.18 ps for each ps of slew between 20 and 55 ps at SS, as its view's ``max_clock_tree_path`` gives (r28). On the layouts of r09, which are older than those of the release, the files gave:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - SS early, late (ps)
     - TT
     - FF
   * - ``drnea``, ``clk``
     - 482.3, 554.8
     - 357.1, 409.0
     - 286.3, 326.8
   * - ``drnea``, ``cfg_clk``
     - 128.2, 146.4
     - 95.6, 109.1
     - 76.8, 87.4
   * - ``drnea_tile``, ``clk``
     - 229.0, 275.9
     - 166.3, 198.0
     - 131.4, 154.8

Both modes give the same arrivals. ``scripts/view_check.tcl`` applies exactly these rules in OpenROAD, with the macro placed on a small die and every macro pin wired to a chip port. ``make view-check`` runs it in both modes at SS and FF for both levels and compares the worst setup and hold slack of every port and port group with flat timing of the level's routed netlists under the same hand-off SDC. It fails if a view reads better than the flat run anywhere, if it lacks a check that the flat run has, or if the LEF and the Liberty view disagree on a pin's name or direction. In r09 it passed for all 112 group checks and 5,584 port checks, and on the views of release 1.1 again (r14), where they read 1.9 to 20.2 ps worse than flat at the top and 2.7 to 33.1 ps worse in the tile. Clocked inputs read 2.6 to 7.5 ps worse than flat at the top and 3.0 to 3.2 ps worse at the tile. Clocked outputs read 5.7 to 31.8 ps worse at the top and 12.3 to 49.7 ps worse at the tile, because the chip cannot take the credit between the launching register and the reference register that flat timing takes, and because the recipe uses the early and late arrivals where the flat run used a value between them. The recipe is therefore safe but not exact at the outputs.

Exceptions
----------

An extracted timing model keeps no exception with ``-to`` or ``-through``, and a view is written for one mode, under that mode's case analysis. The table lists every exception and case analysis of the hand-off constraints that a view does not carry as written, with its effect on the chip's timing of the macro's ports. "Pessimistic" means that the view reads worse than flat timing of the same layout. The tile's constraints have no path exceptions, only the case analysis on ``scan_en``, and its views read 3.0 to 49.7 ps worse than flat at every port (r09).

.. list-table::
   :header-rows: 1
   :widths: 26 22 36 16

   * - Exception (mode)
     - In the views
     - Effect on the chip's timing
     - Shown by
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``cfg_clk`` to ``clk`` (both modes)
     - dropped
     - None. They bound only register-to-register crossings inside the macro, which sign-off and flat timing check. Apart from ``rst_n``, each port's checks and arcs are against one clock, so no port path crosses clocks.
     - view check, r09: every ``clk`` and ``cfg_clk`` port group 1.0 to 31.8 ps pessimistic
   * - the same pair from ``clk`` to ``cfg_clk`` (both modes)
     - dropped
     - none, as above
     - as above
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` to every register (``func``)
     - replaced: the setup checks of ``rst_n`` come from a second model written with ideal clocks
     - Pessimistic by 16.8 ps at SS and 8.4 ps at FF. The model's own checks subtract the clock tree's latency, and under the chip's latency-free bound they read 317.5 ps (SS) and 167.5 ps (FF) optimistic, so such a view is not handed off.
     - view check, r09, failing with the model's own checks and passing with those from ideal clocks
   * - ``set_false_path -hold`` from ``rst_n`` (``func``)
     - kept: ``rst_n`` has no hold check
     - none, provided that the chip applies the same exception
     - r09: no hold check on ``rst_n`` in flat timing or in the view
   * - ``set_case_analysis 1`` on ``rst_n`` (``shift``)
     - the shift views have no arc on ``rst_n``
     - none while the chip holds ``rst_n`` high in shift mode, and optimistic otherwise, since no check of ``rst_n`` is then made
     - r09: no check on ``rst_n`` in shift mode, flat or view
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode`` (0 in ``func``, 1 in ``shift``)
     - each mode has views of its own, written under its constants
     - None when the chip reads the view of the mode that it times. The functional view lacks the shift mode's arc from ``cfg_rst_n`` to ``cfg_ack`` through the synchronizer's bypass and read it 5,590.5 ps against 1,656.0 ps flat, which is optimistic, so it must never stand in for the shift view.
     - view check, r09
   * - 10% derate on the memory macros (both modes)
     - inside the model
     - none at the ports: no port path passes a memory, and the chip must not apply it again
     - r09, memory column of the view check

``flow/scripts/views.tcl`` finds a port that needs checks from ideal clocks by itself: an input without an input delay whose timed paths start unclocked, which at the top is ``rst_n`` alone.

Estimates
---------

The memory macros' Liberty views are typical only, so each figure that depends on them carries a 10% derate and is an estimate. No port path passes a memory (the view check's memory column, r09), so the port timing of the views and its comparison rest on the cells' views alone. The figures that rest on the memories are the top's internal paths into and out of them (in r09 the worst through a memory had +185.9 ps of setup at SS and +13.6 ps of hold at FF, flat), the top's power with its assumption of 1.5 mW for each memory, and the IR drop that follows from it.

Placement
---------

The macro is a 2:1 rectangle of 473.04 x 237.6 um. All signal ports and both clocks lie on the west edge, on M4, within the height of the central spine (y 75.6 to 162.0 um). Routing inside the macro uses M1 to M7, and M8 and M9 carry only the power grid, whose straps are the supply pins. The chip's grid joins them on M9.

Power
-----

One supply (VDD, VSS). The static IR-drop budget is 2.5% of the supply for the macro as a whole, shared as 1.0% inside each tile and 1.5% in the top's grid, assuming 1.5 mW for each memory. The tile's sign-off measured 0.16% inside the tile (r08), and the release sign-off measured 0.95% (6.6 mV) in the top's grid (r14). The supply pins are the M9 straps, 1.6 um wide, VDD and VSS every 10.8 um across the die (44 straps a net). The chip must feed them so that the drop at the macro's pins stays within the chip's own share.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous. The macro's own clock tree balances its registers, including those inside the tiles, to one mean arrival, and the tiles' trees add 263.2 to 282.8 ps behind their clock pins at SS (r08), which the top's tree allows for. The port budgets of each mode are given in the specification, section Port budgets (450 ps outside on the streams and 2,000 ps on the register port in functional mode). They count from that mean arrival, as given above under Reading the views in.

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized inside. Their minimum lengths are in the interface specification.

Test
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. Nine chains: chains 0 to 7 shift on ``clk``, each through three of the tiles' chains and then the top's own registers, and chain 8 on ``cfg_clk``. Their order is given in the specification, section Scan. Each ``scan_out`` follows its ``scan_in`` after as many cycles as its chain has flops. The tester holds ``rst_n`` high while it shifts. Capture patterns are not provided. In functional mode the scan ports carry nothing. Chains 0 to 7 are timed there with 100 ps outside the macro, so the chip drives and takes them from registers beside the west edge, and chain 8 with the register port's 2.0 ns.
