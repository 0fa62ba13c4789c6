ECO tests of release 1.4
========================

Release 1.4 adds ``ERROR`` bit 3, ``saturated``, to the frozen design of release 1.3. The bit is set when an accepted pass whose result header reports saturation seen (bit 40) or accumulator overflow seen (bit 41) is counted in ``PASS_COUNT``, in the same ``clk`` cycle, and it is cleared by writing 1 to it, with a set winning over a clear in the same cycle. The tree keeps the benches of release 1.3, and the tests of the new bit are held as two patches that are applied after ``rtl.patch`` in the order of ``eco/series``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Needs
   * - ``bench.patch``
     - ``tb/drnea_tb.sv``, ``tb/README.rst``
     - nothing but the frozen tree; it builds on the RTL of either release and fails on release 1.3, whose bit 3 reads 0
   * - ``unit.patch``
     - ``tb/unit/io_tb.sv``, ``tb/unit/run_io.sh``
     - ``rtl.patch``, because ``io_tb`` connects ``ev_pass_saturated`` of the output stream and of the register block

The two patches change different files, so each applies with no offset whether the other is applied or not.

System bench
------------

The bench's shadow of ``ERROR`` holds bit 3. It is set when the bench takes the last beat of an accepted pass whose expected header has bit 40 or 41 set, and cleared by a write of 1 to bit 3, and every read of ``ERROR`` compares all four bits. The cases that report saturation seen are ``sat_intermediate``, ``sat_wide``, ``sat_first``, ``tile_saturate_only`` and ``tile_accumulate_wide``. No case reports accumulator overflow seen. The new checks are placed in the runs that already send these cases.

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
   * - ``ERROR`` against the shadow after every sequence, after the refusals and after each reset, so after saturating, clean and refused passes
     - every run
   * - ``PASS_COUNT`` and then ``ERROR``, read 100 to 300 cycles apart while passes are counted: bit 3 set when the count includes a saturating pass counted since the last clear, and clear when no pass sent since that clear saturated
     - ``saturate`` (both sequences), ``backpressure``
   * - the last beat of ``tile_saturate_only`` released a chosen number of ``clk`` edges after ``cfg_req``: a read of ``PASS_COUNT`` finds by bisection the delay at which the count meets the access, ``ERROR`` read next shows the pass whenever the count included it, a clear raised with that delay leaves bit 3 set, and one raised a cycle earlier clears it
     - ``saturate``
   * - a refusal queued behind that pass, so that its record is offered as the pass is counted, and a second refusal after bit 3 is cleared: bit 3 stays clear
     - ``saturate``
   * - a saturating result held at its last beat (bit 3 clear, pass not counted), the beat taken while ``cfg_rst_n`` alone is low (bit 3 set and the pass counted), ``cfg_rst_n`` alone with bit 3 set (kept), then ``rst_n`` alone (cleared)
     - ``saturate``
   * - bit 3 cleared while the result of ``tile_saturate_only`` is held by ``out_ready`` low: clear while held, set again once its last beat is taken
     - ``backpressure``

The aimed clear assumes that a read and a write whose ``cfg_req`` rises at the same phase of ``cfg_clk`` reach the register file in the same ``clk`` cycle. The interface specification does not state this, so the same-cycle rule is also checked at the register block's ports by the unit bench. The step fails when the ``cfg_clk`` period is not a whole number of ``clk`` periods.

Register block unit bench
-------------------------

``io_tb`` drives ``drnea_cfg`` and ``drnea_stream_out`` together. It pulses ``ev_pass_saturated`` into the register block only together with ``ev_pass_sent``, as the output stream does, and the output stream's own ``ev_pass_saturated`` is ORed in.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - a count without saturation, a count with saturation
     - bit 3 clear, then set; ``PASS_COUNT`` counts both
   * - writes of 0x7 and 0xFFFF_FFF7 to ``ERROR``, then 0x8
     - bit 3 kept by the first two, cleared by the third
   * - saturation, a refusal and a bad message in one cycle, then a clear of bits 1 and 2
     - ``ERROR`` reads 0xE, then 0x8
   * - a clear whose access is at the edge of a saturated count, at the edge after it and at the edge before it
     - set, cleared, set
   * - a read of ``ERROR`` and of ``PASS_COUNT`` at the edge of a count and at the edge after it
     - neither the bit nor the count at the edge, both one edge later
   * - a configuration reset with a request held through it, then one with the request dropped, with bit 3 set
     - bit 3 kept
   * - a compute reset
     - bit 3 and ``PASS_COUNT`` cleared
   * - messages of the output stream with overflow seen alone, clean, refused with both flags, and saturation seen alone, each record offered while the message before it ends
     - ``ev_pass_saturated`` with ``ev_pass_sent`` of every accepted pass exactly when its own record has a flag, never without ``ev_pass_sent``, never for the refusal; bit 3 set after overflow alone and after saturation alone

Hand mutants of the new bit are in the mutant list of ``tb/unit/run_io.sh``, and each must fail ``io_tb`` on the named check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Change
     - Fails on
   * - ``sat_set``
     - ``drnea_cfg``
     - the set term dropped
     - ``ERROR.saturated after a counted pass with saturation``
   * - ``sat_any``
     - ``drnea_cfg``
     - set by every count
     - ``ERROR.saturated after a counted pass without saturation``
   * - ``sat_clear``
     - ``drnea_cfg``
     - the clear ignored
     - ``ERROR.saturated after a clear``
   * - ``sat_prio``
     - ``drnea_cfg``
     - the clear wins over the set
     - ``ERROR.saturated with a clear in the cycle of a set``
   * - ``sat_late``
     - ``drnea_cfg``
     - the set registered, one cycle after the count
     - ``ERROR read an edge after a saturated count``
   * - ``sat_reset``
     - ``drnea_cfg``
     - bit 3 kept through a compute reset
     - ``ERROR.saturated after a compute reset``
   * - ``sat_ovf``
     - ``drnea_stream_out``
     - the overflow flag dropped
     - ``ev_pass_saturated of a counted pass``
   * - ``sat_next``
     - ``drnea_stream_out``
     - the flags of the record being offered in place of the counted one
     - ``ev_pass_saturated of a counted pass``
   * - ``sat_unsent``
     - ``drnea_stream_out``
     - the flags without ``ev_pass_sent``
     - ``ev_pass_saturated without ev_pass_sent``

Results
-------

All figures are from 2026-12-25, on copies of the tree in the build folder: the frozen tree with its own benches (release 1.3), the frozen tree with ``bench.patch`` alone, and the copy with ``rtl.patch``, ``bench.patch`` and ``unit.patch``, which ``scripts/eco_src.py`` applies with no fuzz or offset.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run.sh``, patched copy
     - all 12 runs pass
   * - ``signoff run --only design,bench``, patched copy (the release 1.4 draft configuration pointed at that copy)
     - both checks pass, 16 of 16 bench items, 26.5 s of simulation against the limit of 40 s
   * - ``tb/run.sh``, release 1.3 RTL with ``bench.patch``
     - saturate (29 errors), backpressure seed 1 (14) and seed 2 (13) fail, every one on bit 3 reading 0, the first as ``ERROR 00000000 read after PASS_COUNT 2 misses a saturating pass that the count includes``; the other 9 runs pass
   * - ``tb/unit/run_units.sh io``, patched copy
     - ``io_tb`` passes with 52,148 checks (49,296 on release 1.3 before the patch)
   * - ``tb/unit/run_io.sh mutants``, patched copy
     - all 36 hand mutants caught, the 9 of the new bit each on its named check
   * - ``tb/unit/run_io.sh structure``, patched copy
     - passes

The added work of the system bench is confined to three runs, and the other nine take the same number of ``clk`` cycles as before. Instructions were counted by running the bench's binary under an instruction-counting profiler.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles, 1.3
     - ``clk`` cycles, 1.4
     - Instructions, 1.3
     - Instructions, 1.4
   * - saturate
     - 14,756
     - 19,051 (+29.1%)
     - 5.84e9
     - 6.83e9 (+16.9%)
   * - backpressure, seed 1
     - 18,306
     - 19,081 (+4.2%)
     - 6.63e9
     - 6.82e9 (+2.9%)
   * - backpressure, seed 2
     - 18,651
     - 19,436 (+4.2%)
     - 6.70e9
     - 6.89e9 (+2.9%)
   * - all 12 runs
     - 342,194
     - 348,049 (+1.7%)
     -
     -

In the saturate run the clear aimed at a count takes six passes of ``tile_saturate_only`` (four reads of the search and the two clears), and the resets one more. The reads alongside the sequences added 132 cycles to the first sequence once they waited for an idle register port (1,045 cycles when they did not). The wall time of the 12 runs was 31.5 s and 28.4 s before and 26.9 s, 25.8 s and 23.2 s after, on a machine that other work kept at a load of about 19 on 15 cores, so these times say nothing about the change. By the instruction counts the three runs grew by 1.4e9 instructions, about 0.3 s at the rate of the saturate run. The 9 new hand mutants took about 33 s each in the mutant run above, which ran one at a time in 19.9 minutes for all 36.

Each check that the patches add was seen to fail on a mutant. Those of ``io_tb`` failed on the 9 listed mutants and on 5 more that were run once and are not in the list: ``PASS_COUNT`` counted a cycle late, ``PASS_COUNT`` read one count early, bit 3 cleared while ``cfg_rst_n`` is low, bit 3 cleared by a 1 in bit 2, and bit 3 cleared by any write to ``ERROR``. The checks of the system bench were run once on 10 mutants of the patched RTL, with the saturate, backpressure and refuse runs.

.. list-table::
   :header-rows: 1

   * - Mutant of the patched RTL
     - Fails
   * - the clear wins over the set
     - saturate: ``ERROR.saturated after a clear in the cycle in which a saturating pass was counted``
   * - the clear ignored
     - saturate, and both backpressure runs on ``ERROR cleared while a saturating result waits for out_ready``
   * - set by every count
     - all four runs: ``shows saturation, but no pass since the last clear saturated``
   * - the set a cycle after the count
     - saturate: ``ERROR after a clear in the cycle after a saturating pass was counted``
   * - bit 3 kept through a compute reset
     - saturate: ``ERROR after reset``
   * - set by a refusal
     - saturate (``ERROR after refusals counted behind a saturating pass``) and refuse
   * - the flags of the record being offered
     - saturate: ``misses a saturating pass that the count includes``
   * - set as the header is sent
     - saturate (``ERROR.saturated after a clear in the cycle in which a saturating pass was counted``), and both backpressure runs on ``ERROR after the held saturating pass was counted``
   * - bit 3 cleared while ``cfg_rst_n`` is low
     - saturate, at the read of ``ERROR`` after the pass counted during the configuration reset
   * - the overflow flag dropped
     - none (see below)

Not checked
-----------

- No case reports accumulator overflow seen, so the system bench sets bit 3 only through saturation seen, and the mutant that drops the overflow flag passed its saturate, backpressure and refuse runs. Only ``io_tb`` reaches bit 41 (mutant ``sat_ovf``), with a message whose record has overflow seen alone. A case with overflow seen would have to come from the reference model's case generator.
- The system bench's clear in the cycle of a count rests on a read and a write of one ``cfg_clk`` phase reaching the register file in the same ``clk`` cycle, which the interface specification does not give. The delay found by the search is 7 edges on the patched RTL. The cycle itself is checked only in ``io_tb``, whose cases look at the register block's handshake state to aim their events.
- At the register block's ports ``ev_pass_saturated`` is driven only together with ``ev_pass_sent``, because the specification defines it only there. What the block does with it alone is not tested. The output stream is checked never to raise it alone.
- The design sets ``ERROR.refused`` when it refuses a pass, and the system bench's shadow takes it when the refusal's message is sent. The specification gives no moment, so the bench reads only bit 3 while a refusal's message waits.
- A read of ``ERROR`` held through a configuration reset, and one in flight across a compute reset, are not run with bit 3 set. The reset sweeps run only ``chain1``, which never sets it.
- The second simulator of ``tb/run.sh``, the sign-off's gate-level runs, coverage and mutants, and ``make unit`` as a whole were not run on the patched copy. Only the ``io`` step and the io mutants of the unit runner were.
