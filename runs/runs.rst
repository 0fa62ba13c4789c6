Runs
====

One row for each run that decided something. ``signoff.csv`` holds the main figures of each level's last whole sign-off run, written by ``signoff run signoff/NAME.toml --record``, and ``signoff_NAME.txt`` an excerpt of that run's report. Slack is in ps, at SS for setup and FF for hold unless a note says otherwise; "placed" figures are at global placement with ideal clocks. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01_lane_count
     - tile at 3, 4, 5 lanes
     - synthesis
     - -20, -50, -45 (estimate)
     - 
     - 
     - 
     - 
     - 13,250 / 16,777 / 20,214
     - 1,880 / 2,358 / 2,853
   * - r03_top_first_placement
     - top, 4 lanes
     - global placement
     - -204, then -159
     - -19.1, then -28.1
     - 
     - 15% of the die over capacity
     - 
     - 73,544
     - 10,854
   * - r02_tile_layout
     - tile, 5 lanes
     - GDS, whole sign-off
     - +26.7
     - 0
     - +11.0
     - none
     - 0 router, deck clean
     - 22,727 placed
     - 3,308
   * - r04_top_read_ahead
     - top, 5 lanes
     - global placement
     - -38 (internal), -80 (with tile scan ports)
     - -0.23, -0.61
     - 
     - 
     - 
     - 84,953
     - 
   * - r05_top_layout
     - top, 5 lanes
     - GDS, flat timing, whole sign-off started
     - +44.2 (flow), +21.0 (flat)
     - 0
     - +8.8 (flat)
     - no gcell edge short of tracks
     - 1,547 router markers at the register files' pins
     - 84,932 synthesized, 146,145 final
     - 
   * - r06_top_closure
     - top, six layouts
     - GDS, flat timing, whole sign-off
     - +64.1 (flow), +21.5 (flat)
     - 0
     - +8.5 (flat)
     - no gcell edge short of tracks
     - 0 router markers, deck clean
     - 84,682 synthesized
     - 
   * - r07_clean_rebuild
     - both levels, clean build folder
     - GDS, whole sign-off, own checks
     - +26.7 tile, +63.6 top (sign-off); +21.5 (flat)
     - 0
     - +11.0 tile, +7.3 top; +8.5 (flat)
     - no gcell edge short of tracks
     - 0 router markers, deck clean
     - 20,214 tile and 84,682 top synthesized
     - 
   * - r08_floorplan
     - both levels, 73.44 um tile, overlapped steps
     - GDS, tile whole sign-off, flat timing, own checks
     - +25.9 tile (sign-off); +19.7 (flat)
     - 0
     - +10.4 tile; +9.8 (flat)
     - routed after the M6 and M7 adjustment was cut to 10%
     - tile 0 router markers, deck clean
     - 20,181 tile; 86,997 top instances synthesized
     - 2,863 tile synthesized
   * - r09_views
     - both levels, rebuild on the RTL of ``dad9f90``
     - hand-off views of each mode and corner, chip-level check of the views
     - -17.5 (flat, top); tile +22.3; views never better than flat at any port
     - -0.05 (flat, top)
     - +2.9 (flat, top); tile +11.7
     - 
     - 
     - 
     - 
   * - r10_overlapped_steps
     - cycle model
     - microprogram and pass model, every accepted 12-link tree
     - 
     - 
     - 
     - 
     - 
     - tile row table 1,632 at 231 rows, 6,100 at 615 (trial, untimed)
     - 145 / 466 for the table
   * - r11_clock_slew
     - top, five clock trees on the layout of ``ce912a8``
     - GDS, clock check of the sign-off, TT sessions on the flow's extraction
     - +22.6 to +43.6 (flow)
     - 0
     - +3.2 to +9.8 (flow)
     - 
     - 
     - 128 registers moved to 69 twin leaf buffers in the kept tree
     - 
   * - r12_release
     - both levels, release build in an empty folder
     - GDS, whole sign-off and release bars of both levels, own checks, hand-off views and their check
     - +25.9 tile, +40.8 top (sign-off); +19.7 (flat)
     - 0
     - +10.4 tile, +5.7 top; +4.8 (flat)
     - no gcell edge short of tracks
     - 0 router markers, deck clean at both levels
     - 20,181 tile and 86,997 top synthesized; 328,997 over all levels
     - 3,262 tile, 19,597 top (final)
   * - r13_outline
     - top on the signed-off tile, five floorplans
     - global route for each; the chosen one to GDS and a whole sign-off without record
     - -245.7 (T1), -312.8 (T2b), -55.7 and -145.1 (T3) after repair on global routes; +30.4 (sign-off of the candidate); +13.0 (flat)
     - 
     - +11.3 (candidate); +11.0 (flat)
     - 3.8% of the die over 100% for T3 against 8.7% for T1; T2a stopped at 16,937 gcells
     - 0 router markers, deck clean (candidate)
     - 86,997 top synthesized
     - 13,156 at the start in 26,066 um2 of rows (50.5%)
   * - r14_release_1_1
     - both levels, release 1.1 build in an empty folder
     - GDS, whole sign-off and release bars of both levels, own checks, hand-off views
     - +25.9 tile, +30.4 top (sign-off); +13.0 (flat)
     - 0
     - +10.4 tile, +11.3 top; +11.0 (flat)
     - no gcell edge short of tracks
     - 0 router markers, deck clean at both levels
     - 20,181 tile and 86,997 top synthesized; 328,997 over all levels
     - 3,262 tile, 19,317 top (final), die 112,394 um2
   * - r15_baseline
     - top, release 1.1 build
     - census of hold buffers, clock arrival, gating and power
     - 
     - 
     - 20,646 hold buffers
     - 
     - 
     - 18,065 flops, 76.47% gated
     - 
   * - r16_clock_balance
     - top, trials t1 to t9
     - tree stage, global route and routed layouts
     - +10.3 to +58.5 (flow)
     - 
     - 5,202 to 6,019 hold buffers
     - 
     - 
     - register spread 151.7 to 45.7 ps at SS
     - 
   * - r17_copies_and_gates
     - top, new RTL
     - global placement and tree stage
     - -54.3 (placed)
     - -0.20
     - 
     - 
     - 
     - 18,049 flops, 93.09% gated
     - 
   * - r18_release_1_2
     - both levels, release 1.2 build in an empty folder
     - GDS, whole sign-off and release bars of both levels, own checks, hand-off views
     - +25.9 tile, +66.2 top (sign-off); +19.7 (flat)
     - 0
     - +10.4 tile, +9.1 top; +9.4 (flat)
     - no gcell edge short of tracks
     - deck and router clean at both levels
     - 87,203 top synthesized; 5,811 hold buffers
     - top 17,780 (sign-off), die 112,394 um2
   * - r19_idle_power
     - both levels, release 1.2 layouts rebuilt in an empty folder
     - GDS, whole sign-off, own checks with idle power, release bars
     - as r18
     - 0
     - as r18
     - as r18
     - as r18
     - as r18 (identical layouts)
     - as r18
   * - r20_ci_time
     - CI
     - the test command in 1,219 s on six cores (3,200 s serial)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r21_build_setting
     - both levels, a copy of the 9ad7760 build and a second top folder
     - own checks, flat timing, hand-off and view check with the build folders as a setting
     - +19.7 (flat, unchanged)
     - 0
     - +9.4 (flat, unchanged)
     - 
     - 
     - 
     - 
   * - r22_eco_route
     - top, metal-only ECO on the release 1.2.1 layout, a test edit of three scan links and a null ECO
     - final database, DEF, SPEF and GDS of the ECO; frozen and routing checks of the test edit
     - +56.6 (func, SS), as the start
     - 0
     - +9.4 (FF), as the start
     - 
     - router clean, 0 rule violations in the sign-off's routing check
     - no cell added, removed, moved or resized; nets_rerouted 6, the six touched nets
     - as r19
   * - r23_release_1_3
     - both levels with spare cells, make signoff at 9bac042 from an empty build folder
     - GDS, whole sign-off of both levels, own checks
     - +29.1 tile, +34.8 top (sign-off); +19.2 (flat)
     - 0
     - +9.2 tile, +4.8 top; +5.4 (flat)
     - 
     - router clean
     - tile 225 spares, top 420; clock report misses by 0.8 ps at u_tile_7
     - tile 3,302, top 18,512 (sign-off)
   * - r24_eco_saturated
     - top, release 1.4's ERROR.saturated as a metal-only ECO on the release 1.3 layout, eight spares
     - final database, DEF, SPEF and GDS of the ECO on a pre-release copy of 1.3 and on the release 1.3 build; equiv, rtl, structure, frozen, goals, routing, slack and electrical groups
     - +34.7 (sign-off, func, SS), as 1.3's +34.8
     - 0
     - +4.81 (sign-off, FF), as 1.3's +4.8
     - 
     - router clean
     - no cell added, removed, moved or resized; nets_rerouted 20 on the release build, the 20 touched nets (21 on the copy)
     - as release 1.3
   * - r25_unit_builds
     - unit runner and CI, six cores
     - ``make unit`` and ``.ci/run`` from empty build folders
     - 
     - 
     - 
     - 
     - 
     - 131 unit results as before; CI 931 s against 1,219 s
     - 
   * - r26_flat_timing_verdict
     - both levels of release 1.2.1, the release 1.3 candidate and the release 1.4 ECO top, built again; flat timing judged by its figures
     - GDS, flat timing with its bad inputs, view check
     - +19.7 (1.2.1), +19.2 (1.3), +16.3 (ECO) flat; tile alone +19.7, +22.1
     - 0
     - +9.4, +5.4, +5.4 flat; tile alone +11.0, +9.3
     - 
     - 
     - bad inputs fail at -27.9 / -30.8 ps setup, -7.7 / -11.6 ps hold and 76 / 172 slew violators (tile / top)
     - 
   * - r27_interval_behind_long_message
     - the whole design in the simulator, one copy of the bench
     - one simulator run outside the bench's runs
     - 
     - 
     - 
     - 
     - 
     - 178 cycles between headers for a prismatic 1-link pass behind a 24-link result, against 176 by the stated rule
     - 
   * - r28_tile_clock_balance
     - both levels and the release 1.4 ECO top, the top's clock balance mended
     - ``make signoff`` from an empty build folder: both sign-offs, flat timing, own checks, the ECO and its sign-off
     - +29.1 tile, +18.5 top (sign-off); +11.4 flat
     - 0
     - +9.2 tile, +3.4 top (sign-off); +3.9 flat
     - 
     - 
     - tiles -2.7 to +13.3 ps from the top's registers on the mean (limit 25 ps), top registers over 60.0 ps
     - 
