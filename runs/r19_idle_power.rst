Idle power of release 1.2
=========================

Release 1.2 left idle power unmeasured, because the timer stopped reading the routed top's pin activity (r18). This record finds the line that stops it, fixes the step that names the dumps' pins, guards the measurement against lost activity, and takes the figures on the layouts of release 1.2 (``make signoff`` at ``3d83631``). Every run below used the dumps of ``make idle-power``, made with the Verilator benches and read by OpenROAD at TT.

The failing line
----------------

``scripts/vcd_bisect.py`` cuts the idle dump after its first time step and reads copies of it in one timer session, each with the whole header and one chunk of the first value block. It keeps the chunks that fail and splits them again. A copy with the header and time step alone reads, so the session can judge a value line. On the release 1.2 idle dump (100,652 value lines at 14,078 ns) four rounds gave one line:

::

   vcd bisect: the header alone reads; the whole block fails with 'stoll'
   vcd bisect: round 2, 48 dumps, 1 fail
   vcd bisect: round 3, 48 dumps, 1 fail
   vcd bisect: round 4, 44 dumps, 1 fail
   vcd bisect: failing line 98440 of the block: 'r14078 #R+' is real 64 drnea_power_tb/dump_from

The line is the value of ``dump_from``, a real variable of the power bench (the start of the dump window in ns), not a pin of the design. Its identifier code is ``#R+``. Four one-line copies showed what the reader does with it:

.. list-table::
   :header-rows: 1

   * - Value line after the header
     - Read
   * - ``r14078 #R+``
     - fails (``stoll``)
   * - ``r14078.5 #R+``
     - fails (``stoll``)
   * - ``r14078 ~~~~``, the same variable with another code
     - reads
   * - ``b00000000000000000000000000000001 #``, a vector whose code is ``#``
     - reads

The reader takes the code after a real value as a statement of its own, so a code that begins with ``#`` reads as a time step, and ``R+`` is not a number. Wide values with their top bit set, the suspect of r18, play no part. The simulator numbers its codes in the order of declaration, so every code moves when the netlist's net count changes. In release 1.1's dumps the same variable had the code ``@R+``, and none of its ten real variables had a code that began with ``#``. Each dump holds the same ten reals, all in the benches (``dump_from``, ``dump_to``, ``last_rise``, ``CFG_PERIOD`` and others).

The fix
-------

``scripts/idle_power.py pins``, the step that gives the dumps their pin names, leaves out every real variable and every variable outside the analyzed scope (``drnea_power_tb/u_bench/dut`` at the top, ``drnea_tile_replay/u_tile`` in a replay), with their value changes. None of them maps to a pin of the analyzed netlist. A code that an analyzed variable shares keeps its values. The step prints what it left out, on every dump of the top:

::

   idle power: build/idle_power/idle_pins.vcd, 123239 nets of drnea_power_tb/u_bench/dut given their driver pins
   idle power: build/idle_power/idle_pins.vcd, 10 real variables and 297 variables outside the analyzed scopes left out, 9038 value changes with them

The full-load dump loses 313,446 value changes of the same 307 variables. The timer is used as it is, and tools/README.rst describes its fault.

Annotation floor
----------------

The dumps name one driving pin for each net, and the timer gives each load its driver's activity, so it counts every input pin as unannotated (382,618 of the top's 383,124 unannotated pins). The measure of lost activity is therefore the share of the netlist's output pins that the dump annotates. ``scripts/idle_power.tcl`` counts the output pins and the unannotated ones from ``report_activity_annotation -report_unannotated`` for each level and window, and ``make idle-power`` prints them with the timer's own counts:

::

   idle power: top idle window, 129017 pins annotated, 383124 unannotated, 123239 of 123740 output pins annotated (99.60%)
   idle power: tile_0 idle window, 24132 pins annotated, 79147 unannotated, 23697 of 23783 output pins annotated (99.64%)

A dump sets the activity only of the pins that it names, and the others keep what the dump before gave them. The session reads the full-load dump first, so a net missing from the idle dump would have kept its full-load activity and still counted as annotated. The first bad input below showed exactly that, so the session now clears the activity of every pin and port before each dump, and stops if any pin keeps one (seen to stop, 334 pins, when the ports were left out of the clearing). With the clearing, the run on release 1.1 gave the same figures to the last digit as without it, because both windows' dumps name the same nets.

In release 1.1's run the shares were 99.60% at the top (546 unannotated outputs, those of the ungated clock tree, whose activity comes from the clock definitions) and 99.64% in every tile, in both windows. The floor is 99.3%, 0.3 points under 1.1's lowest share. It admits a clock tree with 1.8 times 1.1's unannotated outputs, and it fails once more than about 370 of the top's nets or 70 of a tile's lose their activity. The run fails when any level and window falls below it.

Bad inputs:

* ``scripts/idle_power.py cut`` wrote the 1.2 idle dump without the 2,588 nets of the coefficient bank (``u_coef*``). Before the clearing, ``make idle-power --reuse-dumps`` passed on it, with 99.60% annotated and 5.93 mW idle instead of 5.86, because the cut nets kept their full-load activity. With the clearing it fails, since the two windows now annotate different counts::

     power top idle total 4.140908e-02 macro 3.613010e-02 pad 0.000000e+00 annotated 126023 unannotated 386118 drivers 123740 unannotated_drivers 3483
     Error: idle_power.tcl, 183 idle power: the dumps annotate different pin counts (129017 126023)
     IDLE POWER FAIL: power runs failed: top

* With the same nets cut from both windows' dumps the counts agree, and the floor fails::

     IDLE POWER FAIL: annotated output pins below the floor of 99.30%: top full 97.19%, top idle 97.19%

  The power hardly moved in that run (76.8193 mW at full load against 76.8192, 5.8610 mW idle as before), because the timer propagates activity from the registers' inputs into pins that no dump names. Lost activity can therefore pass unseen in the power figures, and the floor is what catches it.

* A busy idle window (``POWER_IDLE_WINDOW=4000:6200``, inside the back-to-back passes) still fails the ratio, with the whole simulation run again on the release 1.2 layouts::

     idle power: idle window set by POWER_IDLE_WINDOW, not by the bench
     FIGURE idle_cell_power_mw 75.3637
     FIGURE idle_to_full_pct 98.11
     IDLE POWER FAIL: idle power is 98.11% of full load, above 15.0%


Release 1.1 again
-----------------

The fixed step ran on release 1.1's layouts (commit ``2d0b083``, its build folder) from its simulations on. It gave 1.1's figures exactly, with the same annotation counts as 1.1's run (142,957 pins at the top, 24,132 in each tile):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - 1.1 with the fixed step
   * - ``idle_cell_power_mw``
     - 10.89
     - 10.8939
   * - ``full_cell_power_mw``
     - 77.92
     - 77.9198
   * - ``idle_to_full_pct``
     - 13.98
     - 13.98
   * - ``full_top_cell_power_mw``
     - 31.53
     - 31.5279
   * - output pins annotated, top and tile
     - not counted
     - 99.60%, 99.64%

Release 1.2
-----------

``make signoff`` ran at commit ``9ad7760`` in an empty build folder and exited with status 0: ``SIGNOFF PASS`` for the tile (26 checks) and the top (29), and every own check passed, idle power among them. No file that the layouts read had changed since ``3d83631``, and every layout file came out with release 1.2's checksum (``final.gds``, ``final.def``, ``final.v`` and ``final.spef`` of both levels, and both synthesized netlists), so the release is 1.2.1. The sign-off's figures in ``runs/signoff.csv`` are those of release 1.2, unchanged. ``make release`` then ran from that build at ``f06c95b`` and exited with status 0: ``SIGNOFF PASS`` under the release bars for the tile (27 checks) and the top (30), and the hand-off views written. All 38 files of the views' manifest have the checksums of release 1.2's manifest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (r14)
     - Release 1.2.1
   * - ``idle_cell_power_mw``, over the macro
     - at most 9.35 mW
     - 10.89
     - 5.86 (top 5.28, tiles 0.58)
   * - ``full_cell_power_mw``
     - 
     - 77.92
     - 76.82 (top 30.43, tiles 46.39)
   * - ``idle_to_full_pct``
     - at most 15%
     - 13.98
     - 7.63
   * - ``full_top_cell_power_mw``
     - below 31.53 mW
     - 31.53
     - 30.43
   * - output pins annotated, top and tile, both windows
     - at least 99.3%
     - 99.60%, 99.64%
     - 99.60%, 99.64%

The tiles' figures are those of 1.1, whose tile layout 1.2 kept. The full-load window is the same 11,678 ns of back-to-back passes, and the idle window the same 2,200 ns.



Census by part
--------------

``scripts/power_census.py power`` ran on the release 1.2 dumps (tables ``runs/r19_top_*.tsv``, beside r15's of release 1.1).

.. list-table::
   :header-rows: 1

   * - Top standard cells at TT (mW)
     - 1.1 full (r15)
     - 1.2 full
     - 1.1 idle (r15)
     - 1.2 idle
   * - all
     - 31.53
     - 30.43
     - 10.31
     - 5.28
   * - clock tree (1,094 cells in 1.1, 1,496 in 1.2)
     - 6.16
     - 6.79
     - 4.81
     - 3.37
   * - of it, leaf buffers (699, 954)
     - 2.89
     - 2.99
     - 1.99
     - 0.66
   * - ungated flops (4,251, 1,247)
     - 5.68
     - 1.64
     - 5.13
     - 1.50
   * - gated flops (13,814, 16,802)
     - 2.58
     - 6.04
     - 0.02
     - 0.03
   * - clock gates (578, 579)
     - 0.30
     - 0.33
     - 0.20
     - 0.20
   * - hold buffers (20,646, 5,811)
     - 0.52
     - 0.14
     - 0.00
     - 0.00
   * - logic
     - 16.29
     - 15.49
     - 0.15
     - 0.18

The 13 RTL groups that release 1.2 gated in full (2,868 flops that were ungated in 1.1) took 3.56 mW in idle in r15, and r15 estimated the saving of gating them at 3.52 to 4.75 mW, the high end with their share of the leaf buffers that they shared. They now take 0.002 mW, and the leaf buffers' idle power fell by 1.33 mW, so the measured saving lies at the high end of the estimate. The top's idle power fell by 5.03 mW in all. The largest groups left ungated are the state unit's write group (100 flops, 0.14 mW in idle), the operand selects ``st_b_member`` and ``st_b_group`` (155 flops, 0.19 mW) and the forward write data and masks (256 flops, 0.32 mW). The 1,247 ungated flops take 1.50 mW, and the tree above the leaves, which runs in idle whatever the gates do, 2.71 mW.

CI time
-------

The test command's parts now run side by side on fixed job counts, and CI took 1,219 s on six cores instead of 3,200 s, with the same 131 unit results and the same sign-off bench items (record r20). It stays just above the specification's 20 minutes because of its work, 6,886 CPU seconds, most of it in the 70 hand mutants, each of which builds its bench from scratch, and in the sign-off's mutants part. No check, mutant or bad-input run was dropped.

Not done
--------

The census reads the idle dump after the full-load one without clearing the activity between them, which is sound only because both name the same nets (123,239 each). Sharing compiled output between the hand mutants' builds was not tried.
