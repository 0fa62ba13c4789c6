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
