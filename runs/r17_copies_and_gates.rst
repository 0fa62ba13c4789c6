Register copies and clock gates of the top
==========================================

Two changes to the frozen RTL followed release 1.1, each with its reason from a report. Three groups of register copies had met timing before they were made (record r04), against design review item R12, and 4,251 of the top's flops loaded in every cycle, idle cycles included, taking 5.13 mW of the top's 10.31 mW in idle (record r15).

Copies
------

Each group was taken out and the top placed again in the release 1.1 outline, and the slack out of the registers that replaced the copies was read at global placement, as the clone table's other rows were (``scripts/clone_slack.py``).

.. list-table::
   :header-rows: 1

   * - Group
     - Slack out in r04 (ps)
     - Placed without the copies (ps)
     - Result
   * - result row strobes, 11
     - +11.3
     - +5.9, then +218.8
     - taken out, ``res_write`` loads every row
   * - forward memory write addresses, 2
     - +136.7
     - +686.8, then +673.5
     - taken out, one ``fwd_wr_addr`` addresses both memories
   * - force stream slot and phase selects, 3
     - +78.1
     - -69.8
     - kept

The force stream's shared select set missed setup by 69.8 ps into force memory 0's tuple data, through about 800 ps of buffers: since r13 force memory 0 stands at the west end of the spine and force memories 1 and 2 at the east end, which r04's floorplan did not have. Placed slack shows the need, so the copies stay and their row in ``runs/r04_clones.tsv`` names this run. The ports' cycle behaviour is unchanged by both removals.

Clock gates
-----------

Each new gate is an instance of the RTL's clock gate, with ``scan_en`` on its test enable and its enable a register's output ORed with its unit's reset. The specification lists them in section Clock gates with the reason why no held value is used while a gate is closed.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Enable
   * - sequencer rows (``tile_row``, ``row_res_strobe``, ``state_row``)
     - 216
     - ``address_run``
   * - state read selects (``st_a_select_early``, ``st_a_early``)
     - 1,090
     - ``address_run``
   * - coefficient selects (``op_coef_group``, ``op_coef_member``)
     - 215
     - ``running``
   * - step descriptor
     - 114
     - ``address_first``
   * - coefficient bank read parts, five ports
     - 480
     - ``op_read_on``
   * - state lane read parts and forwards, five lanes
     - 505
     - ``st_read_on``
   * - state lane written values, five lanes
     - 120
     - each lane's ``acc_valid``
   * - register file (``joint``, ``table_valid``, ``base_acc_axis``)
     - 362
     - ``transfer``

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1
     - New RTL
   * - top flops
     - 18,065
     - 18,049
   * - behind a clock gate
     - 13,814 (76.47%)
     - 16,802 (93.09%)
   * - over the macro
     - 91.15%
     - 97.37%

At the tree stage of the new RTL's trial layout every new gate's enable has 203.6 ps of setup slack or more (``scripts/gate_slack.tcl``): 203.6 to 205.2 ps at the five lane read gates, 210.3 to 256.4 ps at the sequencer's, 215.6 to 308.8 ps at the written-value gates, 388.6 ps at the register file's and 445.9 to 460.7 ps at the bank's.

Left ungated are 1,247 flops. The state unit's write-address pipeline (260), the operand selects (``st_b_member``, ``st_b_group``, ``st_w``, ``st_first``, 200), the forward write data and masks (256) and ``link_rd_data`` (64) could take the same kind of gate and were not needed for 90%. The pass and refusal counters (64) load on events under a synchronous reset, the walk's child and save registers (72) have enables in per-link sets of 12 or fewer, and about 380 flops are control state that changes in every cycle (addresses, delay lines, valids, handshakes, counters and the reset synchronizers).

Checks
------

The locked system bench passed on the new RTL (16 of 16 runs, 1,186 pass cycles), and so did the unit benches (61 runs) and the input and output units' hand mutants (21 of 21). Equivalence of the placed top with the new RTL is proved with ``rst_n`` and ``cfg_rst_n`` free, ``scan_en`` at 0 and the tiles and memories compared at their pins; crossings between ``clk`` and ``cfg_clk`` are not covered by it. A copy of the netlist with ``transfer`` tied off was not proved equal and ended undecided, as a fault should. At global placement the new RTL reads -54.3 ps into tile 0's broadcast port, against -16.5 ps for 1.1, within the 200 ps that placements of one netlist spread by (r03).
