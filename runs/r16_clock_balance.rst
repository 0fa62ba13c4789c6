Balance of the top's clock tree
================================

The top's registers of release 1.1 spread over 151.7 ps of clock arrival at SS (record r15). Three causes were found and each was mended at its own stage: the far-register twins of the tree stage, the shift paths' order, and the difference between estimated and routed clock wires. The trials ran on the release 1.1 placement and RTL first, then on the new RTL (record r17). Spreads below count every register and memory clock pin of the top, as ``top_registers_skew_ps`` of the clock report does, and each tile's clock pin at the arrival of its registers where the balance step counts it.

Tree stage
----------

The tree stage was repeated on the release 1.1 placement with the tree alone, and with each later step of ``flow/scripts/cts_top.tcl`` added, before the repairs.

.. list-table::
   :header-rows: 1

   * - Tree stage of the 1.1 placement
     - Spread at SS (ps)
     - Clock buffers
   * - tree alone
     - 30.8
     - 984
   * - and memory twins
     - 49.3
     - 984
   * - and far-register twins, as in 1.1
     - 208.5
     - 984
   * - tree with clusters of 30 um at most, no twins
     - 53.9
     - 1,993
   * - tree, far registers joining a nearer leaf, memory twins fed one level up where late (chosen)
     - 38.5
     - 984

A far-register twin was placed among its registers and fed from its leaf buffer's input. Behind a clock gate that input is the gate's own output, so the twin's long wire loaded an ``ICGx1`` and delayed every register of the gate's subtree, by up to 160 ps. Now a far register first joins the nearest leaf of its own subtree, and twins are made only in the ungated tree, whose buffers drive the wire without notice. Smaller clusters (``-sink_clustering_max_diameter 30``) balanced as well but doubled the clock buffers, which the idle power could not afford. Twins placed beside the leaf buffer, with the long wire on their output, came 30 ps late with 125 ps of slew at a force memory, and were dropped. A memory twin fed from its leaf's input arrived up to 47 ps after the registers' mean through its input wire, so a twin more than 12 ps late is fed one level up.

Scan order
----------

The chains ran west through their bands of the spine, so consecutive flops sat on different clock branches. ``flow/scripts/scan_top.tcl`` now takes the flops of one clock gate, and the ungated flops in 20 um windows, one after another. Built with both changes to the final layout (trial t1, 1.1 RTL), the top held 6,011 hold buffers instead of 20,646, and 765 on the shift paths instead of 10,406.

Global and detailed routes
--------------------------

Routed, trial t1 spread over 96.8 ps. Compared register by register, the first global route put the western registers near the clock port 8 ps after the tree stage's estimate and every register east of x = 50 um 27 to 39 ps after it. The repairs on global routes added 1 to 4 ps. Routing the clock's upper nets on M5 to M7 (``set_routing_layers -clock``) moved the eastern registers by only 2 to 6 ps, a different clock wire model in the estimate changed nothing in the tree, and the router's own tree repair on the routed layout (``repair_clock_tree``) made the skew worse in its first round and undid it. The estimate is short on long branches, and no setting of the tree builder corrects it.

``flow/scripts/clock_balance.tcl`` therefore balances the branches on global routes, before their repair. From the root down, a branch whose sinks all come early by a buffer's delay gets a buffer of its driver's size after the driver, as long as its latest sink stays under the ceiling of the first round. A branch off by less has its driver sized one step. On routed wires, in the ECO stage, only branches whose sinks all lie 18 ps or more from the mean are resized, once, and their nets are routed again.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Global route (ps)
     - Routed (ps)
     - Worst clock pin slew at TT (ps)
   * - t1, tree and scan changes
     - 1.1
     - 113.7
     - 96.8
     - 55.1
   * - t2, buffers of ``BUFx4`` on global routes
     - 1.1
     - 60.3
     - 53.8
     - 73.1 (tile clock pins)
   * - t5, buffers of the driver's size
     - 1.1
     - 48.0
     - 47.1
     - 
   * - t6, and resizing on routed wires, three rounds
     - 1.1
     - 48.0
     - 52.5
     - 66.7 in t5 without the slew guard
   * - trial 2, buffers only
     - new
     - 53.7
     - 61.0
     - 54.3
   * - t7, buffers and resizing on global routes
     - new
     - 55.0
     - 55.3
     - 54.7
   * - t8, and one round of resizing on routed wires
     - new
     - 55.0
     - 45.7
     - 

Each buffer on a global route moved its branch by 16 to 40 ps, more on large branches, so a branch moves only if it is early by a measured buffer's delay. With buffers of ``BUFx4`` the two tile clock pins behind one leaf reached 73.1 ps of slew at TT, so the buffer now takes its driver's size. Resizing on routed wires over three rounds moved neighbouring branches through their new routes and undid its own gain, and a leaf sized down three times reached 66.7 ps at TT. The routed step therefore makes one round, resizes each driver once at most, and sizes a driver down only where its sinks see 45 ps or less at SS and are 24 or fewer.
