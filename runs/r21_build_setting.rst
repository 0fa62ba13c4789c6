Build folders as a setting
==========================

The project's own checks, flat timing, the hand-off writer and the view check named ``build/drnea`` and ``build/drnea_tile`` in their code. A top built into another folder, such as a metal-only ECO in ``build/eco/drnea``, would have been judged as ``build/drnea`` again without a warning. They now take the top's folder from the make variable ``TOP_BUILD`` (``build/drnea`` by default) and the tile's from ``TILE_BUILD`` (``build/drnea_tile``). The ``Makefile`` and ``tools/flow.mk`` export both to the scripts, which fall back to the defaults when the variables are unset. A top other than ``build/drnea`` is judged as it stands, without the layout targets. Its check logs, idle-power and scan-shift work folders, hand-off views and view check go into its own folder, where the default top has them in ``build/``. The floorplan check moves the paths of the targets file with the variables, and the scan flush and scan shift read the chain lengths from ``finish.log`` in the folder given.

Every run below was made on a copy of the build that ``make signoff`` made at ``9ad7760`` (its ``build/built_at.txt``), with the checkout's sources touched to a date before the build so that make rebuilt nothing, and with two threads or jobs for each step (``NUM_CORES=2``, ``POWER_THREADS=2``, ``SCAN_THREADS=2``). The check scripts had not changed between ``9ad7760`` and the commit before this work, so the results that the build held were made by the same scripts as before the change.

Inputs named in the logs
------------------------

Each check prints the files that it reads near the head of its log, for example ``flat timing: reads build/other/drnea/final.v, build/other/drnea/final.spef, build/drnea_tile/final.v, build/drnea_tile/final.spef``.

.. list-table::
   :header-rows: 1

   * - Check
     - Files named in the log
   * - floorplan targets (``make floorplan-top``, ``floorplan-tile``)
     - the checked DEF, the floorplan DEF and, at the top, the tile's LEF view
   * - cell shares (``make shares``)
     - ``final.v`` and ``final.def`` of the level, and at the top the tile's ``final.v``
   * - lane report (``make lane-report``)
     - ``final.v``, ``final.def``, ``final.spef``, ``synth_registers.tsv`` and ``placed.def`` of the level, and at the top the tile's LEF and SS Liberty views
   * - clock report (``make clock-report``)
     - ``final.v`` and ``final.spef`` of the level, and at the top of the tile
   * - flat timing (``make flat-timing``)
     - ``final.v`` and ``final.spef`` of the level, and at the top of the tile
   * - reset simulation (``make reset-xsim``)
     - the netlists of the level, and at the top of the tile
   * - scan flush and scan shift (``make scan-flush``)
     - the netlists, and the ``finish.log`` that gives the chain lengths
   * - idle power (``make idle-power``)
     - ``final.v`` and ``final.spef`` of both levels, the tile's LEF and TT view, and the work folder
   * - hand-off (``make handoff``)
     - the folders of both levels. The manifest names them in a line of its own (``top views from build/drnea, tile views from build/drnea_tile``)
   * - view check (``make view-check``)
     - the LEF, Liberty view, arrival file and SDC of each level, mode and corner in the hand-off folder. It fails when the manifest names other build folders than the flat run beside it times

Empty folder
------------

Each check ran once with ``TOP_BUILD`` set to an empty folder outside the checkout (written ``EMPTY`` below), and the tile's checks with ``TILE_BUILD`` set to it. Every run failed with a non-zero status and named the missing file. The make targets wrote nothing into the folder. The runs marked "the script alone" passed make's own stop on the missing ``final.def`` with ``-o EMPTY/final.def``, to see the script's own failure, and left only their session log there.

.. list-table::
   :header-rows: 1

   * - Command
     - Failure line
   * - ``make floorplan-top TOP_BUILD=EMPTY``
     - ``FLOORPLAN FAIL: missing file EMPTY/final.def``
   * - ``make floorplan-tile TILE_BUILD=EMPTY``
     - ``FLOORPLAN FAIL: missing file EMPTY/final.def``
   * - ``make floorplan-top TILE_BUILD=EMPTY``
     - ``FLOORPLAN FAIL: no LEF matches EMPTY/views/drnea_tile.lef``
   * - ``make shares TOP_BUILD=EMPTY``
     - ``cell shares: cannot check, missing or empty netlist EMPTY/final.v`` (the tile's part passed)
   * - ``scripts/cell_shares.py drnea`` with ``TILE_BUILD=EMPTY``
     - ``cell shares: cannot check, missing or empty netlist EMPTY/final.v``
   * - ``make clock-report TOP_BUILD=EMPTY``
     - ``No rule to make target 'EMPTY/final.def', needed by 'clock-report'.  Stop.``
   * - the same, the script alone
     - ``clock report: EMPTY/final.v is missing``
   * - ``make -f tools/flow.mk DESIGN_CONFIG=flow/drnea/config.mk flat-timing TOP_BUILD=EMPTY``
     - ``No rule to make target 'EMPTY/final.def', needed by 'flat-timing'.  Stop.``
   * - the same, the script alone, and the same for the top with ``TILE_BUILD=EMPTY``
     - ``flat timing: EMPTY/final.v is missing or empty``
   * - ``make idle-power TOP_BUILD=EMPTY``, and with ``TILE_BUILD=EMPTY``
     - ``IDLE POWER FAIL: EMPTY/final.v is missing or empty``
   * - ``scripts/idle_power.sh --reuse-dumps``, with a work folder whose saved inputs differ from the layout
     - ``IDLE POWER FAIL: WORK/inputs/drnea.v differs from build/drnea/final.v, so the dumps cannot be reused``. With the layout's own files as saved inputs, the same run passed this check and went on to the power sessions, which a time-out of 5 s then stopped
   * - ``tools/scan_flush.sh drnea`` with ``TOP_BUILD=EMPTY``, and with ``TILE_BUILD=EMPTY``
     - ``scan flush: FAIL, EMPTY/final.v is missing``
   * - ``scripts/scan_shift.sh top`` with ``TOP_BUILD=EMPTY``, and ``tile`` with ``TILE_BUILD=EMPTY``
     - ``scan shift: EMPTY/final.v is missing``
   * - ``tools/reset_xsim.sh drnea`` with ``TOP_BUILD=EMPTY``, and with ``TILE_BUILD=EMPTY``
     - ``reset xsim: FAIL, EMPTY/final.v is missing``
   * - ``scripts/lane_report.py drnea`` with ``TOP_BUILD=EMPTY``, and ``drnea_tile`` with ``TILE_BUILD=EMPTY``
     - ``lane report: cannot check, missing EMPTY/final.def``
   * - ``scripts/lane_report.py drnea`` with ``TILE_BUILD=EMPTY``
     - ``lane report: cannot check, missing EMPTY/views/drnea_tile.lef``
   * - ``make handoff TOP_BUILD=EMPTY``, and with ``TILE_BUILD=EMPTY``
     - ``handoff: no layout EMPTY/final.def``
   * - ``make view-check TOP_BUILD=EMPTY``
     - ``handoff: no layout EMPTY/final.def``
   * - the flow's ``view-check`` with ``TOP_BUILD=EMPTY``, the script alone
     - ``flat timing: EMPTY/final.v is missing or empty``
   * - ``scripts/view_check.tcl`` with ``HANDOFF_DIR=EMPTY``
     - ``view check: EMPTY/drnea.lef is missing or empty``
   * - ``scripts/view_check.tcl`` with ``HANDOFF_DIR=build/handoff`` (the default top's views) and ``TOP_BUILD=build/other/drnea``
     - ``view check: build/handoff/manifest.txt holds views of build/drnea and build/drnea_tile, not of build/other/drnea and build/drnea_tile``
   * - ``scripts/view_compare.py EMPTY``
     - ``view compare: no EMPTY/drnea_tile/flat/func_ss_ports.txt``

The default folders
-------------------

The default runs were compared with the results that the build held from ``make signoff`` at ``9ad7760``, or, where the build held none, with the scripts of the commit before this work run on the same build.

.. list-table::
   :header-rows: 1

   * - Check, both levels
     - Compared with
     - Result
   * - flat timing
     - the build's ``flat/`` of both levels
     - all 24 reports and port tables identical (top setup +19.7 ps, hold +9.4 ps)
   * - clock report
     - the build's ``clock/`` and ``clock_report.log``
     - all 6 reports and all 211 ``FIGURE`` lines identical, ``CLOCK REPORT PASS`` at both levels
   * - lane report
     - the build's ``lane_report/`` session logs
     - all 4 session logs identical (tile 96.5 to 98.0%, top 88.9 to 94.2%, 1,915 copies in 6 groups)
   * - reset simulation
     - the build's ``reset_xsim/sim.log``
     - identical at both levels, 0 unknown cycles
   * - scan flush
     - the build's ``scan_flush/sim.log``
     - identical at both levels, every chain without a mismatch
   * - scan shift of the tile
     - none (the build held no result)
     - ``scan shift: PASS``, 2 chains of 1,260 flops without a mismatch
   * - floorplan targets
     - the previous script on the same DEFs
     - the same lines and ``FLOORPLAN PASS`` at both levels
   * - cell shares
     - the previous script on the same netlists
     - the same lines and figures (macro SLVT 2.29%, gated flops 97.37%)
   * - hand-off
     - the previous script on the same build
     - the same manifest but for its time and the new line of build folders, 38 checksums
   * - idle power
     - r19
     - not measured, see below

A second folder
---------------

``build/other/drnea`` was a copy (``cp -a``) of ``build/drnea`` with the check results taken out. The checks below ran with ``TOP_BUILD=build/other/drnea`` and the default tile. Each log named the second folder for the top and ``build/drnea_tile`` for the tile, and the results were written into the second folder (``flat/``, ``flat_*.log``, ``clock/``, ``clock_report.log``, ``reset_xsim/``, ``handoff/``, ``view_check/`` and ``checks/``), with nothing of the top's written into ``build/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
     - Result
   * - ``make floorplan-top``
     - 25
     - ``FLOORPLAN PASS``, the same lines as in ``build/drnea``
   * - ``make shares``
     - 4
     - the same figures
   * - ``make clock-report``
     - 32
     - the same 6 reports and ``FIGURE`` lines as in ``build/drnea``
   * - ``make flat-timing``
     - 104
     - the same 12 reports and port tables of the top as the build's
   * - ``make reset-xsim``
     - 2
     - the same ``sim.log`` of the top
   * - ``make view-check``, with ``make handoff`` before it
     - 158
     - ``view check passed: 112 group checks and 5584 port checks``, as for release 1.2 in r18; the manifest names ``build/other/drnea`` and says ``layouts not built by make signoff (no build/other/built_at.txt)``, with the same 38 checksums as the default hand-off
   * - ``make checks OWN_CHECKS="floorplan-top shares"``
     - 28
     - ``checks passed``, with both logs in ``build/other/drnea/checks/`` and no ``build/checks/``

Not run, and weaknesses
-----------------------

Idle power ran in the default folders with ``POWER_THREADS=2`` and named the inputs and its work folder (``work folder build/idle_power``). It was stopped after 16 minutes, during the compile of the top's netlist bench, which had built 34 of 386 files on its one job on a loaded machine, so that the build alone would have taken more than an hour. Its figures were therefore not compared with r19's, and it was not run on the second folder.

``make checks`` was not run as a whole. The lane report, the scan flush and the scan shift were not run on the second folder, and the scan shift of the top was not run, as ``make scan-flush`` does not run it. The sign-off command still reads ``build/drnea`` through ``signoff/drnea.toml``, so a top in another folder needs a sign-off configuration of its own. The results of a top-level check go by ``TOP_BUILD`` alone: a run with another ``TILE_BUILD`` and the default top writes its top results over those of the default folders, and two tops that share the default tile also share the tile's results (``flat/``, ``clock/``, ``reset_xsim/`` and ``scan_flush/`` in the tile's folder). The lane report's stop on a missing tile view was added after its default run, and changes nothing where the views are there. A folder counts as the default only when it is written exactly ``build/drnea`` (or ``build/drnea_tile``). Flat timing removes the level's old ``flat/`` before it checks its inputs, so a failed run leaves none. The census targets keep their own ``CENSUS_BUILD``, which names a folder that holds both levels.
