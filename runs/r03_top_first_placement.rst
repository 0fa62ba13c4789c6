First placement of the top
==========================

The top was synthesized with the tile as a black box and four lanes, and placed through global placement on the first floorplan: a 467.9 x 235.4 um die, tiles in two rows with 10.8 um channels, and a 101.5 um spine holding the nine memories.

The first placement gave WNS -204 ps and TNS -19.1 ns over 347 endpoints. All misses were RTL structure, not placement: the state unit's lane operand and coefficient registers behind the 160-entry store read (300 endpoints), and the broadcast coefficient registers behind the coefficient bank's 96-entry read (42 endpoints). Cells had also spilled into the channels between tiles, where their nets crossed the tiles on M6 and M7. Rows were then kept to the spine, which took the same netlist to WNS -113 ps and TNS -6.1 ns. A trial global route still put 15% of the die over capacity, up to 172%, around the state unit and the coefficient bank.

The fix went into the RTL (record r04): the state store was split into a coefficient side read by the coefficient ports and an operand side read by the operand ports, which halves the read multiplexers, and the reads were restructured.

Placements of one netlist that differed only in seed or port pitch gave WNS from -9 to -241 ps, so no setting was chosen from them.
