Top timing by read-ahead selects
================================

After the state store was split and the lane count set to five, the top's remaining misses at placement were the store and coefficient bank reads, addressed straight from the sequencer's registers, with address bits driving over a thousand loads each.

The reads were restructured without changing the specification's timing. The state unit's coefficient port now reads a cycle ahead, with one-hot selects per value registered from the sequencer's address stage in two copies, the swap's values taken from the store's inputs, and lane write-backs of the same edge forwarded by address; its OR tree ends in four registered parts. The operand port uses one-hot group and member selects. The coefficient bank reads ahead the same way, with its selects looked up a row ahead. The broadcast register has a west and an east copy, and the sequencer's side outputs are registered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 73,544
     - 84,953
   * - Registers
     - 14,348
     - 18,011
   * - WNS, all paths (ps)
     - -159
     - -80 (tiles' scan ports)
   * - TNS, all paths (ns)
     - -28.1
     - -0.61
   * - WNS / TNS without the tiles' scan ports
     - 
     - -38 ps / -0.23 ns

The last misses were ten endpoints in the force store's packing. The cell count is above the specification's size for the top; the record of the routed top gives the final figure. The whole-top smoke bench matched the reference model in every beat and every pass length on all 19 of its cases.

Slack that justified the copies
-------------------------------

The "before" column above is the four-lane placement of record r03, which kept no slack for single registers. To give each register copy the placed slack that called for it, the top was placed again from the RTL of commit d205cca, the last before these copies, with the flow of that commit (``make place-top`` at three threads, where the runs of that time used four). It gave 83,131 cells, WNS -282.3 ps and TNS -46.6 ns, the worst path running from a tile's result port into the sequencer. The force stream's slot and phase selects were copied in the first RTL, so no run without them existed. A second placement of the same commit, with those three copies merged into one in a scratch copy of the RTL, gave 83,089 cells, WNS -152.9 ps and TNS -9.6 ns at one thread. Placements of one netlist that differ only in seed or thread count spread by some 200 ps in WNS (record r03), so these slacks show whether a copy was needed rather than by how much.

``runs/r04_clones.tsv`` names each group of copies, the registers it replaced and their worst setup slack at SS in these placements, out of the registers and into them. ``scripts/clone_slack.py`` writes those columns from the placed runs, and ``make lane-report`` prints them beside the copies' placed slack in the present layout. The present figures below are from the layout of commit dad9f90.

.. list-table::
   :header-rows: 1

   * - Copies
     - Registers replaced (run without the copy)
     - Slack out, then (ps)
     - Slack out, now (ps)
   * - unit resets, 7
     - reset synchronizer's last stage
     - -62.3
     - -428.1
   * - broadcast register, west and east
     - broadcast register
     - -151.9
     - -479.3
   * - coefficient bank read selects, 2
     - coefficient index fields of the sequencer's tile row
     - -251.5
     - +115.5
   * - state coefficient-port selects, 2
     - sequencer's ``st_a`` address
     - -222.4
     - +109.8
   * - state operand-port selects, 2
     - sequencer's ``st_b`` address
     - -255.5
     - -17.2
   * - result row load strobes, 11
     - sequencer's result write strobe
     - +11.3
     - +156.6
   * - forward memory write addresses, 2
     - state unit's write word count and base
     - +136.7
     - +719.3
   * - force stream slot and phase selects, 3
     - one select set (second run)
     - +78.1
     - +213.5

The placed slack now is taken with estimated wires at global placement and ideal clocks, before the repair and clock-tree stages, so its negative figures are closed later in the flow. Three groups of copies met timing before they were made: the result row strobes (+11.3 ps), the forward memory write addresses (+136.7 ps) and the force stream selects (+78.1 ps). No placed slack called for them, against the design review's rule that a register is copied only where placed slack shows the need (item R12). They are kept because the RTL is frozen, and the lane report counts them as ``FIGURE lane_clone_groups_without_need``. The registers that synthesis found equal to another without an RTL copy (microprogram row bits of equal value, write mask bits of one decode, the result link delay and the input stream's start flag) are listed as such in the same table.

After release 1.1 the three groups were taken out of a branch of the RTL, so that one register set serves all the loads of each, and the top was placed again in the release 1.1 outline (commit 3318a71, which also has the top's new clock gates, ``make place-top`` at four threads, WNS -69.9 ps and TNS -2.47 ns at global placement). Since r13 force memory 0 stands in the west and memories 1 and 2 at the east end, which is not where they stood in the second run above. The worst slack out of the registers that served the loads was as follows.

.. list-table::
   :header-rows: 1

   * - Registers, without the copies
     - Slack out, d205cca (ps)
     - Slack out, 3318a71 (ps)
   * - result write strobe (``u_result.res_write``)
     - +11.3 (the sequencer's strobe)
     - +5.9
   * - forward memory write address (``u_state.fwd_wr_addr``)
     - +136.7 (word count and base)
     - +686.8
   * - force stream slot and phase selects, one set
     - +78.1 (second run)
     - -69.8

The worst path of that placement ran from the shared phase select to ``fin_data`` of force memory 0, through some 800 ps of buffers along the spine. So the result strobes and the write addresses stay single and leave the clone table, and the force stream selects keep their three copies, whose row now names the run 3318a71 as the run without them. The tables above keep the figures of the earlier runs.
