Baseline of the top's power and area recovery
==============================================

The top of release 1.1 (record r14) was counted before any change, on its own build folder of that release. Hold buffers and clock arrivals come from ``scripts/hold_census.py`` and ``scripts/top_arrivals.py``, flops and power from ``scripts/power_census.py`` on the release's idle-power dumps. The tables are in ``runs/r15_*.tsv``, each headed by the script and build that wrote it.

Hold buffers
------------

The final netlist holds 20,646 hold buffers (1,727 um2). Each is classed by what its chain drives, followed forward through buffers, and by the stage whose database first holds it. The ECO's buffers form their own class.

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Global route
     - ECO
     - Total
   * - memory inputs
     - 2,115
     - 473
     - 
     - 2,588
   * - ports
     - 848
     - 428
     - 
     - 1,276
   * - shift paths into SI
     - 6,029
     - 4,377
     - 
     - 10,406
   * - functional register to register
     - 1,022
     - 2,878
     - 
     - 3,900
   * - the ECO's
     - 
     - 
     - 2,476
     - 2,476
   * - all
     - 10,014
     - 8,156
     - 2,476
     - 20,646

The causes were read from the worst hold path through each class's buffers, flat at FF on the final netlist and extraction:

- Shift paths into SI. Of 5,986 paths, 1,999 would miss hold without their buffers, and 1,992 of those would pass at zero skew. The median capture-minus-launch skew is 22.5 ps after CRPR (13.2 ps without the derates), against a hold of 10.1 ps and 43.4 ps of unbuffered data. The chains ran west through their band of the spine and joined flops of different clock branches, so the skew between branches is the cause.
- Memory inputs. 534 of 839 paths would miss without their buffers, by 23.3 ps at the median. The memories' views ask for a flat 50 ps of hold at every input, and the memories were clocked 21 ps (nominal) after the registers that drive them. Force memories 0 to 2 take 371 of the 382 paths with both causes.
- Ports. The inputs come with the budgets' 0 ps minimum delay and 13 to 15 ps of wire and buffer to their first register. ``in_data`` is referenced to a tile register, so the top's full latency is derated with no CRPR credit. 116 of the 175 short paths would miss at zero skew.
- Functional register to register. Only 123 of 1,465 paths would miss without their buffers, all of them from tiles into the top, whose registers were clocked 39 ps (nominal) before the top's. The global-route repair added 2,878 of this class where the routes' skew was largest, and most of them now sit at 92 ps of FF slack.
- The ECO's. With only these removed no path misses (the least is +2.3 ps), and 24 fall under the repair's 10 ps margin. The routed repair padded every end under that margin, though only one missed it.

Clock arrival
-------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers on clk
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - SS
     - 17,993
     - 528.2
     - 580.6
     - 679.9
     - 151.7
   * - FF
     - 17,993
     - 322.8
     - 355.8
     - 397.4
     - 74.6

The SS spread equals the clock report's ``top_registers_skew_ps``. The earliest registers are the west end's subtree (1,360 registers of the output stream, the walk, the input stream and the joint table), at 540.9 ps on the mean against 584.4 ps for the main subtree. The latest are 579 registers over 620 ps behind 28 clock gates, most of them the state unit's entries, which sit up to 172 ps behind their gate's clock pin. They are the far-register twins of the tree stage (record r11), placed among far registers behind a clock gate and driven from the gate's output, which loaded the weak gate with a long wire.

.. image:: r15_top_arrivals.png

Flops and power
---------------

Of the top's 18,065 flops, 13,814 (76.47%) are behind a clock gate. The 4,251 ungated flops are in 170 groups, and 3,654 of them have no enable in the RTL. The largest groups are the sequencer's state read selects (``u_seq.st_a_select_early``, 1,050), the coefficient bank's read parts (480), the state lanes' read parts (480) and the joint table (288, whose synchronous reset kept synthesis from gating its enable).

.. list-table::
   :header-rows: 1

   * - Top standard cells at TT (mW)
     - Full load
     - Idle
   * - all
     - 31.53
     - 10.31
   * - clock tree (1,094 buffers)
     - 6.16
     - 4.81
   * - ungated flops
     - 5.68
     - 5.13
   * - gated flops
     - 2.58
     - 0.03
   * - hold buffers
     - 0.52
     - 0.00

An ungated flop takes 1.2 uW in idle, so the groups rank by their flop count within 4%. The idle power over the macro (``idle_cell_power_mw``) is these 10.31 mW and the tiles' 0.58 mW, 10.89 mW in all against a full load of 77.92 mW.
