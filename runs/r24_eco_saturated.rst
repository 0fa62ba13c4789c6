ERROR.saturated as a metal-only ECO
===================================

Release 1.4 adds ``ERROR`` bit 3, ``saturated`` (interface specification, section Registers), as a
metal-only change of the routed release 1.3 top. The edit ``flow/drnea/eco/saturated.tcl`` maps the change
of ``eco/rtl.patch`` onto the top's spare cells, and ``make eco-layout
ECO_EDIT=flow/drnea/eco/saturated.tcl`` (three threads) routes the touched nets with every other net held,
extracts and writes ``build/eco/drnea``. The runs of the sections up to Own checks read a copy of a release 1.3 build made before the tile's clock tree got its cluster bound and the spare targets their flop sizes; the last section repeats the ECO on the release 1.3 build itself (``make signoff`` at ``9bac042``).
The bit's RTL is synthesized from the patched copy by ``make eco-src eco-synth`` into
``build/eco/drnea/synth.v``, which is the sign-off's ``files.synth`` of ``signoff/drnea_eco.toml``.

Nets found by query
-------------------

The edit finds its registers by name and every other net by structure. The reset and the write select are
the nets common to the D cones of ``u_cfg.error_bits[0]`` to ``[2]``, the read select the nets common to the
D cones of ``u_cfg.rdata_clk[0]`` to ``[2]``. Of the common nets, the edit keeps those whose leaves lie
within the expected function's registers and ports, evaluates each on every value of those leaves at once
(one bit of a wide integer for each value, gate by gate from the Liberty functions), and takes the one net
equal to the expected function or its complement. Any other count stops the stage.

.. list-table::
   :header-rows: 1

   * - Role
     - Net
     - Driver
     - Expected function, as confirmed
   * - reset of the ``clk`` domain
     - ``_022804_``
     - ``u_rst_sync.u_bypass`` (OA22x2)
     - ``scan_mode ? rst_n : u_rst_sync.stages[1]``, all 8 values of 3 leaves
   * - write and select of ``ERROR``
     - ``_042221_``
     - ``_111967_`` (NOR2x1)
     - ``state == ACCESS && req_we && req_addr == 0x0008``, all 524,288 values of 19 leaves
   * - select of ``ERROR``, inverted
     - ``_027192_``
     - ``_096991_`` (NAND2x1)
     - ``req_addr != 0x0008``, all 65,536 values of 16 leaves
   * - ``read_value[3]``, at the D of ``u_cfg.rdata_clk[3]``
     - ``_081277_``
     - ``_149967_`` (INVx2), from ``_081276_``
     - 0 with the address of ``ERROR``, on 4,096 random values of its 83 leaves

The sources are the QN nets of ``u_stream_out.ev_pass_sent`` (``_016449_``), ``rec_sat`` (``_016458_``),
``rec_ovf`` (``_016459_``) and ``u_cfg.req_wdata[3]`` (``_017225_``). Every ``rdata_clk`` bit is clocked by a
clock gate, so its D is the read value itself, and an OR into the D of bit 3 is exact because bit 3 reads 0
whenever ``ERROR`` is selected. After the edit, both new cones were evaluated again against the RTL's
expressions on 4,096 random values of their 27 and 84 leaves.

Mapping
-------

Each gate takes the free spare of its kind with the least Manhattan distance to the cells that it joins,
counting the spares chosen before it, and must lie within the 40 um reach of ``[spares] reach_um`` from the
centre of those cells. The spare flop's QN is the complement of the bit, and it stays on its chain.

.. list-table::
   :header-rows: 1

   * - Term
     - Gate
     - Spare
     - Distance (um)
   * - read term into ``rdata_clk[3]/D``
     - OAI21 (``~sel_error``, QN, ``~read_value[3]``)
     - ``spare_21_oai21_0``
     - 14.48
   * - set, ``ev_pass_sent & (rec_sat | rec_ovf)``
     - AOI21 of the three QN nets
     - ``spare_14_aoi21_0``
     - 25.28
   * - ``req_wdata[3]``
     - INV of its QN
     - ``spare_21_inv_0``
     - 29.27
   * - clear, inverted
     - NAND2 (``we_sel``, ``req_wdata[3]``)
     - ``spare_21_nand2_0``
     - 7.33
   * - clear
     - INV
     - ``spare_21_inv_1``
     - 0.24
   * - next state, ``rst_n & (hold | set)``
     - AO22 (``rst_n``, hold, ``rst_n``, set)
     - ``spare_14_ao22_0``
     - 3.59
   * - hold, ``bit3 & ~clear``
     - NOR2 (QN, clear)
     - ``spare_21_nor2_0``
     - 30.51
   * - ``error_bits[3]``
     - SDFHx1, D from the AO22
     - ``spare_21_flop``
     - 21.04

The stage wrote the eight names to ``spares_in_use.txt`` and touched 21 nets: the nine existing signal nets
that gained or lost a pin (``_016449_``, ``_016458_``, ``_016459_``, ``_017225_``, ``_022804_``, ``_027192_``,
``_042221_``, ``_081276_``, ``_081277_``), seven new ones (``eco_saturated_*``), the spare flop's chain link
``scan_qn_145455`` and the four tie nets of clusters 14 and 21. It routed 20 of them in 16 to 19 s. The old
inverter output ``_081277_`` keeps its driver alone and lost its wire. ``runs/eco_top.png`` is drawn by
``make -f tools/flow.mk DESIGN_CONFIG=flow/drnea/config.mk spare-picture BUILD_DIR=build/eco/drnea
SPARE_PNG=runs/eco_top.png SPARE_SCALE=0.5 SPARE_NETS=build/eco/drnea/touched.txt
SPARE_CELLS=build/eco/drnea/spares_in_use.txt``, with the touched nets' wires and the eight spares red.

::

    eco: 21 nets touched
    eco: touched _042221_, 3 pins before and 4 after
    eco: touched _081277_, 2 pins before and 1 after
    eco: touched scan_qn_145455, 2 pins before and 4 after
    eco: scratch route, 16 s
    eco: 20 of 21 touched nets routed, 1 removed or left with fewer than two pins

Sign-off
--------

Each group ran with its own ``--out`` in ``build/eco_try`` at ``-j 2``.

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
   * - ``equiv,rtl,structure``
     - pass: 18,076 of 18,076 registers' next states equal to ``files.synth`` and 18,070 to the patched RTL,
       with their clocks and resets, 163 outputs and 4,283 macro inputs, in functional mode (``scan_en = 0``);
       no unlisted latch, loop, constant output, unread input or badly driven net
   * - ``frozen,placement,design,bench,goals``
     - pass: base_layers, clock_tree, ports, pins, pin_order and outline 0 changes; cells_added,
       cells_removed, cells_resized and cells_moved 0, nets_rerouted 21; bench 16 of 16 on the patched RTL,
       bench_pass_cycles 1,186
   * - ``routing``
     - pass: 0 of 124,244 signal nets open, 0 rule violations, 0 shorts, nothing above M7
   * - ``slack,electrical``
     - pass: 48 of 48 slack items in both modes at SS, TT and FF, setup 27.2 ps at SS and hold 9.5 ps at FF;
       no slew or load over its limit, the worst slew 243 ps against 320 ps

The router's own reports of the scratch route and of the whole final database are empty.

Timing
------

``eco-timing`` timed release 1.3 and the ECO one session a mode and corner, and reported the worst check
through each touched net. Release 1.3's figures are from the same script on its ``final.v`` and
``final.spef``. The flat rows are the own flat timing with release 1.3's tiles, and the sign-off rows the
``slack`` group of ``signoff/drnea.toml`` and of ``signoff/drnea_eco.toml``, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Release 1.3
     - Null ECO
     - ECO
   * - func, SS, setup
     - 24.2
     - 24.2
     - 22.4
   * - func, FF, hold
     - 10.1
     - 10.1
     - 10.0
   * - shift, SS, setup
     - 773.7
     - 773.7
     - 773.6
   * - shift, FF, hold
     - 10.1
     - 10.1
     - 10.0
   * - new nets, func, SS, setup
     -
     -
     - 97.4
   * - new nets, func, FF, hold
     -
     -
     - 64.8
   * - flat, func, SS, setup
     - 16.6
     -
     - 16.4
   * - flat, func, FF, hold
     - 10.1
     -
     - 10.0
   * - sign-off, func, SS, setup
     - 27.2 (27.183)
     -
     - 27.2 (27.171)
   * - sign-off, func, FF, hold
     - 9.5 (9.548)
     -
     - 9.5 (9.542)

The worst new path runs from ``u_cfg.req_addr[13]`` through ``_042221_``, the clear, hold and next-state
gates to ``spare_21_flop/D``. The top's worst setup path (``out_ready`` to ``clockgate$_224/ENA``) keeps its
cells and delays. It starts 1.8 ps later because the input's external delay counts from a reference
register's clock arrival, 574.0 ps at ``u_seq.st_a_select_early[68]`` in 1.3 and 575.8 ps at
``u_state.g_entry[94].value[7]`` in the ECO. Why the reference moved was not traced, and the sign-off's
timing of the same path differs by 0.012 ps. Among the touched
nets, the least setup slack is 90.5 ps on the reset (103.7 before), and hold improved on every one. The
slowest edge on a touched net is 187.0 ps on ``_042221_`` at SS, against the library's 320 ps, and no
session found a slew, load or fanout violator. No repair was needed, so no spare buffer is used.

Null ECO and bad inputs
-----------------------

``make eco-null`` touched and routed 0 nets, and its ``final.def``, ``final.v``, ``final.spef`` and
``final.gds`` are byte for byte release 1.3's (``cmp``). A second ``make eco-layout`` wrote the same four
files and ``touched.txt`` as the first.

.. list-table::
   :header-rows: 1

   * - Input
     - Message (status 2, nothing routed)
   * - ``ECO_SPARE_REACH=1``, the reach set to 1 um
     - ``eco edit: the read term needs OAI21x1_ASAP7_75t_R within 1.0 um of (27.28, 151.16) um, and the nearest free one, spare_21_oai21_0, is 14.48 um away``
   * - a scratch copy of the edit that looks for the select of address 0x0014 (``TABLE_VALID``, no bit 2)
     - ``eco edit: select of ERROR: 0 nets of the wanted function among the 101 common to the cones``

Floorplan and spare targets
---------------------------

``scripts/check_floorplan.py`` on the ECO's ``final.def`` (with release 1.3's floorplan DEF) fails, as the
used spares break the tie rule. With ``--spares-in-use build/eco/drnea/spares_in_use.txt`` it passes, the
eight spares FIXED and the flop on a chain. A list with ``u_cfg.rdata_clk[3]$_DFFE_PP_`` added fails, and so
does an empty list, and so does a scratch copy of the ECO's DEF whose chain bypasses ``spare_21_flop``
("1 scan flops are on no chain" and "the chain check failed, so the spare flops in use are not known to be
on a chain"). Release 1.3's placed and final DEFs still pass without the option.

::

    miss: 17 spare inputs are not tied (first: ['spare_14_ao22_0/A1', 'spare_14_ao22_0/A2', 'spare_14_ao22_0/B1'])
    every spare input tied and no spare output in use but those of the 8 spares in use (flops among them on a chain: 1), every spare FIXED
    miss: the spares in use name 1 cells that are no spare gate or flop (first: ['u_cfg.rdata_clk[3]$_DFFE_PP_'])

Own checks
----------

With ``TOP_BUILD=build/eco/drnea``, the top's part of each check ran on one thread beside the sign-off
groups. The tile's parts were not run again, since the tile did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict on the ECO top
   * - flat timing with release 1.3's tiles
     - pass on the copy, +16.4 ps setup and +10.0 ps hold (func), as in the table above; on the release 1.3 build itself the mended check of r26 gives +16.3 / +5.4 ps (func) and +778.3 / +5.4 ps (shift)
   * - cell shares
     - pass, every figure as release 1.3's
   * - clock report
     - pass, every figure as release 1.3's but tile 11's insertion range, 0.1 ps higher
   * - scan flush
     - pass, chains of 6,051 to 6,052 flops (77 on ``cfg_clk``), 0 mismatches; the lengths come from the
       stage's walk of the chains in ``eco_metal.log``
   * - reset simulation
     - pass, reset_unknown_cycles 0
   * - idle power
     - failed the annotation floor in the tiles (98.90% of output pins, against 99.3%), with the top at
       99.34%, exactly as the copy's release 1.3 did, with power within 0.001 mW; the spare gates' open
       outputs caused it, and idle power now counts only output pins that drive a load (r23). Not run again
       on the ECO

On the release 1.3 build
------------------------

The same edit ran on a copy of the release build's ``build/drnea`` and ``build/drnea_tile`` (``make eco-src
eco-synth eco-layout eco-null``, three threads). Its tile has the bounded clock clusters, so the top differs
from the copy above. There the reset and the read select each matched on two nets, one behind the other
through a repair buffer, and the edit stopped, as it must on a net that is not unique. It now takes the last
net of a signal that buffers repeat, the one that no other match lies behind::

    eco edit: the clk domain's reset, 2 nets of one signal through buffers, the last of them taken
    eco edit: the clk domain's reset is net29969, driven by rebuffer29969 (BUFx5_ASAP7_75t_L), confirmed on all 8 values of 3 leaves
    eco edit: select of ERROR is net35096, inverted, driven by rebuffer35096 (BUFx16f_ASAP7_75t_R), confirmed on all 65536 values of 16 leaves
    eco: 20 nets touched
    eco: 19 of 20 touched nets routed, 1 removed or left with fewer than two pins

.. list-table::
   :header-rows: 1

   * - Term
     - Spare
     - Distance (um)
   * - read term (OAI21)
     - ``spare_21_oai21_0``
     - 14.84
   * - set term (AOI21)
     - ``spare_21_aoi21_0``
     - 31.40
   * - ``req_wdata[3]`` (INV)
     - ``spare_14_inv_1``
     - 27.32
   * - clear, inverted (NAND2)
     - ``spare_14_nand2_0``
     - 39.54
   * - clear (INV)
     - ``spare_14_inv_0``
     - 0.41
   * - next state (AO22)
     - ``spare_21_ao22_0``
     - 32.80
   * - hold term (NOR2)
     - ``spare_14_nor2_0``
     - 31.29
   * - ``error_bits[3]`` (flop)
     - ``spare_21_flop``
     - 21.10

The null ECO wrote ``final.def``, ``final.v``, ``final.spef`` and ``final.gds`` byte for byte as release 1.3's
(``cmp``). ``signoff/drnea_eco.toml`` holds nets_rerouted at 20, the printed count. Each group ran with its
own ``--out`` at ``-j 2`` beside the release build's own sign-off:

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
   * - ``frozen,goals,placement``
     - frozen 6 of 6 (base_layers, clock_tree, ports, pins, pin_order, outline unchanged; cells added, removed,
       moved and resized 0; nets_rerouted 20); goals 7 of 8, the one left being the locked
       ``bench_pass_cycles``, which needs the bench group in the same run (CI's ECO part ran the bench)
   * - ``equiv,rtl,structure``
     - pass
   * - ``slack,electrical``
     - pass, 48 of 48 slack items; setup +34.7 ps at SS and hold +4.81 ps at FF, against release 1.3's own
       sign-off of +34.8 and +4.8 ps
   * - ``routing``
     - pass, 6 of 6 items

On the touched nets the least setup slack is 68.6 ps (``_081276_``, the old read value that now also feeds
the read term) and the least hold slack 38.2 ps, and the slowest edge is 235.4 ps, on the spare flop's chain
link, against the library's 320 ps. No repair was needed. ``runs/eco_top.png`` is drawn from this ECO. The
ECO's views were written (``make views-eco``) and gathered with 1.3's tile views by ``make handoff
TOP_BUILD=build/eco/drnea``; the view check and idle power were not run on it, nor a whole sign-off.

What failed or was left out
---------------------------

The first ``spare-picture`` call, with ``BUILD_DIR=build/eco/drnea``, met the rule on ``final.def`` and placed
and routed the synthesized netlist of ``synth.v`` into that folder for nine minutes on four threads, over the
ECO's files. A routing run that had started on it was stopped, the stray files were removed and
``make eco-layout`` wrote the ECO again byte for byte. The frozen group was run again on it. The target now
draws what the folder holds and remakes nothing.

The choice is greedy in a fixed order, so the AO22 went to cluster 14 beside the reset and set pins before
the flop was chosen in cluster 21, and the hold and next-state nets run about 62 um each between the two
clusters. With 97 ps to spare this was left. Inverter ``_149967_`` stays with its output open. The expected
functions take ``ACCESS`` as state 1 and ``ERROR`` at 0x0008 from the RTL, and the floorplan check's reach
still counts the used spares. Equivalence covers functional mode only, and the shift mode rests on the
scan flush. The sign-off's DRC, LVS, antenna, gate simulation, crossings and clock groups were not run, nor a
whole sign-off. Idle power, the lane report, the hand-off and the view check were not run on the ECO top,
and the floorplan targets were checked by the script alone, since the ECO folder has no placed or
floorplan DEF of its own.
