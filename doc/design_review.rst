Design review
=============

The plan was reviewed twice by engineers who had only the requirements and the plan, and who worked concrete cases through it. Its change to overlapped steps was reviewed once more in the same way, with the requirements, the changed plan and the interface specification. Every finding below was checked and the plan changed as stated. For each finding the table names the test or run that covers it and gives its state. Tests are named by their testbench run (``+test=NAME``), their unit bench or their reference model check, and runs by their run record. A finding is closed when its fix is in the design and its covering test or check passed, on the RTL with the overlapped steps or, for a layout finding, on the layouts of the run named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1. The transform correction used the link's own force. In a 3-link chain dtau_0/dq_1 was +1.536 against -2.956 by finite differences, and 55 of 144 dtau/dq entries of a 12-link chain were wrong.
     - high
     - The state unit runs a nominal backward sweep and gives the tiles ``K = X_j' (S ×* F_j)`` with ``F_j`` the subtree force; tile ``j`` adds it into its parent's sum.
     - finite-difference check of the model on chain, star, quadruped and two-branch trees, and its failure with ``--wrong-correction``; testbench against the model
     - closed
   * - R2. A two-lane state unit could not keep pace with the tiles (23 cycles a link against 19).
     - high
     - The state unit has LANES lanes and forms B, which takes 48 multiply-accumulates a link off every tile.
     - cycle model; ``FIGURE pass_cycles``
     - closed
   * - R3. A star (link 0 with eleven leaves) read, added and wrote the parent's entry in a single-port memory at every sibling.
     - medium
     - Running sums of the parent and of open branch links stay in the tile's vector store.
     - cycle model and the workload run over chain, star, quadruped and two-branch trees
     - closed
   * - R4. A closed root clock gate kept a tile out of reset, and a ``clk_en`` captured behind the gate could never reopen it.
     - high
     - Every gate enable is ORed with reset, the tile registers ``clk_en`` and ``rst_n`` on its ungated clock, ``scan_en`` drives the test enables.
     - four-state reset simulation of the routed netlists; ``reset_mid`` run, which starts from random flop contents
     - closed
   * - R5. ``in_ready`` and ``cfg_ack`` completed a beat after reset was asserted.
     - low
     - ``in_ready`` and ``out_valid`` are ANDed with the output of the compute reset synchronizer, and ``cfg_ack`` with those of the configuration reset synchronizer and of the synchronizer that brings ``rst_n`` to ``cfg_clk``. Each falls with its reset pin, without a clock edge. The constraints hold no exception of their own for these outputs.
     - ``reset_sweep_reg`` and ``reset_sweep_stream`` runs, which assert each reset in every cycle of a transfer
     - closed
   * - R6. Saturation of an intermediate inside a tile was never reported.
     - medium
     - Sticky saturation and overflow bits in every tile, cleared at pass start, ORed into the pass status.
     - ``sat_intermediate`` and ``tile_saturate_only`` in the ``saturate`` run
     - closed
   * - R7. Trees that need a third branch save slot were rejected silently.
     - medium
     - The parent table is checked at pass start, and a tree with more than two open branch links is refused with reason 4.
     - ``refuse_open`` in the ``refuse`` run, ``branch2_nested`` in the ``workload`` run
     - closed
   * - R8. A table write to a busy context blocked the register port, and a pass could run on a half-written table.
     - medium
     - A table-valid bit per context, refusal with reason 1, and writes to a context in use acknowledged and discarded with an error flag.
     - ``races`` run
     - closed
   * - R9. A backward link cannot issue in 14 cycles with one accumulator a lane.
     - low
     - The cycle model schedules the real rows.
     - cycle model
     - closed
   * - R10. Register-file rows aligned to three-word groups needed 144 of 128 words.
     - medium
     - Register-file entries take 5 words, written with the mask.
     - ``chain24`` in the ``trees`` run
     - closed
   * - R11. Four lane stages could not each reach 70% of the period.
     - high
     - Two stages: Booth products with compression, then final add, rounding and accumulation.
     - lane report on the placed tile
     - closed
   * - R12. Per-column broadcast clones had no slack to justify them.
     - low
     - One issue register drives all tiles through buffers; a register is cloned only where placed slack shows the need.
     - lane report's clone list
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1. A quadruped numbered joint by joint (hips, then thighs, then knees) has no branch link, so it passed the open-branch check, but link 4 found link 3's partials in place of link 0's and the result was wrong with a clean status.
     - high
     - A link's parent must be the base, the link before it, or an open branch link, or the pass is refused with reason 3.
     - ``refuse_order`` in the ``refuse`` run
     - closed
   * - S2. A star needed ten 24-cycle restores, and the 13 correction products a link were left out of the count, about 1,250 cycles in all.
     - high
     - A link writes its partials to the half that its parent did not, so a restore is needed only when that half was overwritten; the star and the leg-by-leg quadruped need none. Corrections are scheduled in the microprogram and counted. A tree whose branch link has several legs of two or more links still restores for every leg after the first: link 0 with six children, five of which have one child each (``fan6x2``, parents 31, 0, 1, 0, 3, 0, 5, 0, 7, 0, 9, 0), took 1,266 cycles, until the overlapped steps of I3 brought it to 1,114 (r10).
     - cycle model; ``FIGURE pass_cycles``
     - closed
   * - S3. A tile stopped in a narrower second pass kept reporting the first pass's saturation.
     - medium
     - The pass status takes the tiles' sticky bits only from tiles that have a column in the pass.
     - vector pair ``sat_wide`` then ``robot18_b`` in the reference model and in the ``saturate`` run
     - closed
   * - S4. Saturation in a first link prefetched during the previous pass was charged to the wrong pass.
     - medium
     - The state unit does not start a pass before the previous one ends, and its sticky bits are cleared at pass start.
     - ``sat_first``, whose state unit clamps in the first step, queued between two ``chain12`` passes in the ``saturate`` run
     - closed
   * - S5. A ``BASE_ACC`` write during a pass changed the gravity of its later links, and a table write to a context in use had no defined effect on the table.
     - medium
     - ``BASE_ACC_*`` is copied at pass start; table and table-valid writes to a context in use are discarded with ``ERROR.busy_write``.
     - ``races`` run, in which a new gravity and a parent change are written while ``quad_legs12`` runs, before its base links 6 and 9
     - closed

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - I1. The interface asked both that a load header be taken at once while a pass is pending and that a third pass header not be taken while one is pending. ``in_ready`` cannot depend on ``in_data`` within the port budgets, so a beat's type is known only after it is taken.
     - low
     - A pass header that finds a pass pending is held in the input register, and ``in_ready`` stays low until the pending pass starts.
     - ``races`` run
     - closed
   * - I2. An acknowledge already crossing into ``cfg_clk`` reached the host after ``rst_n`` fell, for a write that the reset had cleared.
     - medium
     - A third reset synchronizer brings ``rst_n`` to ``cfg_clk`` and holds ``cfg_ack`` low.
     - ``reset_sweep_stream`` run
     - closed
   * - I3. A branch link with several legs of two or more links needs a 36-cycle restore before every leg after the first, because each leg's second link overwrites the half that holds the branch link's partials. Saves and leaf loads add 24 cycles each, and the state unit is idle in all three. Link 0 with six children, five of which have one child each (``fan6x2``, parents 31, 0, 1, 0, 3, 0, 5, 0, 7, 0, 9, 0), takes 1,266 cycles between result headers, and ``nest12``, the slowest accepted 12-link tree, takes 1,494 (1,493 a pass), over the limit of 1,200.
     - high
     - Overlapped steps: restores and saves are played inside ``FWD`` and leaf loads inside ``BWD``, which brings every accepted 12-link tree to 1,186 cycles or less between result headers (``nest12`` 1,186, ``fan6x2`` 1,114, r10).
     - ``model/all_trees.py`` over all 8,573,260 accepted trees; ``FIGURE pass_cycles`` 1,186 of the ``workload`` run, which sends ``nest12`` and ``fan6x2`` back to back with the four other trees; ``seq_tb``
     - closed (r10)
   * - I4. In functional mode ``rst_n`` reached 490 registers through the reset synchronizers' scan bypass, which synthesis had mapped as an OA222 with a consensus term and merged into the logic behind, so that case analysis on ``scan_mode`` could not cut it.
     - medium
     - The bypass is an inverter and an OA22 cell of the kit inside the synchronizer wrapper, and synthesis keeps the wrapper whole.
     - sign-off crossings check; timing from ``rst_n`` past the synchronizers finds no path
     - closed (r07)
   * - I5. The register files' signal pins lie 0.024 um in front of the ends of their own M4 supply stripes, and a via landed on such a pin reached the stripe (1,640 router markers, 17 shorts).
     - medium
     - V3 and V4 are barred 0.1 um either side of the register files' pin edge, so that the router reaches the pins on M4 from the west; stacked memories stand 0.96 um apart.
     - sign-off routing, drc and lvs checks of the top
     - closed (r07)
   * - I6. With the top's scan flops stitched ahead of a chain's first tile, that tile's ``scan_in`` was driven by a functional register in functional mode, unlike the RTL, so equivalence failed. With the flops behind the last tile instead, ``scan_in`` runs up to 400 um to the first tile, which the stream ports' 450 ps outside could not meet.
     - low
     - All of a chain's top flops follow its last tile, and the clk chains' scan ports take 100 ps outside in functional mode, where they carry nothing.
     - sign-off equiv and slack checks; ``make scan-flush``
     - closed (r07)

Review of the overlapped steps
------------------------------

The review of the change found four faults (O1 to O4) and five points that the plan left open, which O5 lists. The system bench and the unit benches ran on the changed RTL (r10). The top's coverage, mutants and gate-level benches have not been run with the change, and come with the release sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O1. With both push descriptors of ``FWDS`` given at the step's start, the force store needs three: in ``nest12`` the last ``df_0`` tuples of ``FWDS(0)`` (57 rows) still take the port in cycles 0 to 5 of ``FWDS(1)``, so the tail of ``df_0`` would land in save slot 1, and ``BWDL(3)``, ``FWDRS(4)`` and ``FWDR(6)`` would read corrupt records.
     - high
     - A step's descriptors reach the force store 6 cycles after the step starts, in line with the pushes, so at most a running and a queued descriptor are live.
     - model check of the live push records, shown failing with a store of one descriptor (``model/selftest.py``); ``fstore_tb`` with the two push records of one step; ``workload`` and ``trees`` runs, whose ``nest12`` has four such steps
     - closed (r10)
   * - O2. The plan's Steps, Roles and Force store sections still said that a stream reads one record, that pops never meet the pushes of an earlier step, and that a step that streams ``df_p`` is followed by ``FORM``; and a forward step was said to last 54 cycles unless a restore lengthens it, although ``FWDS`` does too.
     - medium
     - The specification describes only the overlapped steps in those sections, gives the rows of every template and the length of every step, and keeps the separate steps as labelled history.
     - the specification's Steps, Roles, Force store and Cycle budget sections
     - closed
   * - O3. Every interval in the table was one cycle above the pass length that the stated rules give, and the search quoted the pass length.
     - low
     - The cycle budget states that the next pass is taken in the cycle after the hand-off, so with ``out_ready`` high an interval is the larger of the pass length plus one and the previous result message's beat count plus 3, and that the wait of ``FORM(n - 1)`` for the previous result message adds 2 cycles to a 1-link pass with a prismatic joint behind a 24-link result.
     - ``model/cycles.py``; ``FIGURE pass_cycles`` equal to the model's interval for ``nest12``; the 178-cycle interval in the simulator (r27)
     - closed (r10, r27)
   * - O4. The tile row table grows from 231 rows to 615, which the plan did not size.
     - medium
     - Trial synthesis of the table alone, untimed: 1,632 cells (145 um2) at 231 rows and 6,100 cells (466 um2) at 615. The spine's utilization is derived again with the change.
     - trial synthesis (r10); the top's floorplan check, which found the spine's rows 39.2% full at the start with the larger table (r08)
     - closed (r08, r10)
   * - O5. The plan left open which save slot a branch link takes when it is the last child of an open branch link, whether ``BWDL`` applies to a child of the base, how many pushes a row may hold, which force store flops are reset, and how the reader crosses between the records of a stream.
     - low
     - Stated: the parent still counts as open while its last child opens, so they take different slots; ``df_p`` streams only when the parent is a link; one push a row; every descriptor, phase and reader register is reset; the reader takes the records' words in order and stops at the stream's end.
     - save slots: the model's ``analyze`` and the ``trees`` run (``nest12``); ``BWDL`` only under a link: ``seq_tb`` and the ``workload`` run's ``quad_legs12``, whose legs hang from the base; one push a row: the generator's check; reset: ``fstore_tb`` with a compute reset during a push record and a stream, and the ``reset_mid`` run; the reader's crossing: ``fstore_tb`` with streams of two records, and the model's port check
     - closed (r10)

Review of the outline change
----------------------------

The change of the outline to the specification's starting utilization was reviewed with the requirements, the outline job and the floorplan scripts and records. The review worked the outline's arithmetic and its physical cases and found five points (V1 to V5). The trials that decided the outline are in r13, and the released layout in r14.

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1. The first row model overstated the rows that a shorter spine removes: a memory blocks only its keep-out box clipped to the rows' band, and the register-file stacks do not shrink with the spine.
     - high
     - The specification derives the outline with each memory's keep-out box clipped to the rows' band and to the die, and the floorplan script prints its model for every channel and then the rows and cells of the floorplan it built. The model read 50.6% where the floorplan has 50.5%.
     - the floorplan script's table and figures, and ``make floorplan-top`` at the start, within 2 points of 52% (r13, r14)
     - closed (r13, r14)
   * - V2. An 85 um stack of the link memories in an 86.4 um spine leaves 0.72 um to about 80 pins of tiles 0 and 6, and the floorplan script checked only the force memory's clearance.
     - high
     - The script checks every memory's clearance to the tile rows (1.2 um) and that no memory stands in another's pin keep-out, and the link memories stand side by side. The result and forward-state pairs stay stacked, at 68.16 um with 9.12 um to the tiles.
     - the script stopping on the stacked link memories (r13); ``make floorplan-top``, which holds each memory's clearance; the router's pin access at the tile edges, 0 markers (r14)
     - closed (r13, r14)
   * - V3. Routing past force memory 1 loses most of its lower-layer gaps, from 2 x 7.68 um to 2 x 1.2 um, and the region had overflowed before at 25% adjustment.
     - medium
     - Force memory 1 under the centre cut the state unit and the coefficient bank in two, and setup missed by 245.7 ps on global routes. Force memories 1 and 2 stand side by side at the east end of the spine, where no wall crosses the central logic.
     - the trials' global routes, congestion and setup (r13); the routed layout's sign-off (r14)
     - closed (r13, r14)
   * - V4. Denser spine rows raise the final density and the IR drop, which scales from 1.23% to about 1.7% against the top's 1.5% share.
     - medium
     - The M8 and M9 straps stand every 10.8 um instead of 21.6 um, which doubles the supply pins and halves the resistance above M7 at no cost to signal routing. Placement keeps its density of 0.60, because the spine starts at 50.5% and the timing-driven placer raises the target to what it needs (0.68 to 0.73 in the trials).
     - the IR drop of the trial layout and of the sign-off (r13, r14)
     - closed (r13, r14)
   * - V5. The plan closed a new tile before the top was shown to fit.
     - medium
     - Every trial used the signed-off tile, and the top closed on it, so the tile was not changed.
     - the trials (r13)
     - closed (r13)

Review of the power and area recovery
-------------------------------------

The recovery of release 1.2 (clock balance, scan order, copies and clock gates at the top) was reviewed against the flow and the run records before any change. The review found five points (P1 to P5). The baseline is in r15, the trials in r16 and r17, and the released layout in r18.

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1. New clock gates need new enables, on paths that may be critical, and a gate is clocked earlier than its flops.
     - high
     - Every enable is a register's output, computed a cycle ahead and ORed with the unit's reset, with ``scan_en`` on the gate's test enable. No gate stands on an enable with less than 50 ps of slack at the tree stage.
     - enable slack at every new gate at the tree stage, 203.6 ps or more (``scripts/gate_slack.tcl``, r17); the unit benches' gate checks and their 38 hand mutants, all caught (``make unit``); the gated share, 93.09% (``make shares``, r18)
     - closed (r17, r18)
   * - P2. The memories' flat 50 ps input hold sets a floor under the hold buffer count, whatever the balance.
     - medium
     - The memory-input class is counted apart from the target on hold buffers, with its baseline from the 1.1 database, and the late memory twins are fed one level up.
     - the hold census of both builds, 2,588 and 2,353 memory-input buffers (``make census``, r15, r18)
     - closed (r18)
   * - P3. Editing the tile view's clock pin alone moves no measured insertion figure.
     - medium
     - The tile's view stays that of its 1.1 layout. The top's tree is balanced against the tile's registers, taken at the arrival in the view's arrival file changed by the view's clock-tree delay for the slew at the tile's pin, on global routes and again on routed wires.
     - the clock report's insertion rows, all twelve tiles inside their ranges (``make clock-report``, r18); the view check on the release 1.2 views, 112 group and 5,584 port checks, none better in the view than flat (``make view-check``, r18)
     - closed (r18)
   * - P4. The balance is judged at SS, while hold is repaired at FF, and each figure must stand against its limit with 1.1's beside it.
     - medium
     - The census reads the top's arrivals at both corners, and the release record gives every limit with 1.1's figure beside it.
     - the clock report at SS (45.7 ps) and the census at FF (33.9 ps); the release record's tables (r18)
     - closed (r18)
   * - P5. The idle target is a fixed 9.35 mW over the macro, because the ratio to full load rises as the full load falls.
     - medium
     - The target is judged as ``idle_cell_power_mw`` against 9.35 mW, with the full load beside it.
     - ``make idle-power`` before (10.89 mW, r14) and after, on the release 1.2 layouts: 5.86 mW over the macro against 76.82 mW at full load (7.63%), once the dumps' pin names left out the bench's real variables that stopped the timer's reader (r19)
     - closed (r19)

Spare cells and the first metal-only ECO
----------------------------------------

The spare cells of release 1.3 and the metal-only ECO of release 1.4 were reviewed against the requirements, the job, and the top's scan, clock-tree, routing and check scripts, and worked through the flow's own checks and the sign-off's frozen comparison. The review found four points (E1 to E4).

.. list-table::
   :header-rows: 1
   :widths: 28 7 36 21 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1. A spare flop with every input tied stops both levels at placement: the flow's scan check fails on a scan flop off a chain or with its enable off ``scan_en``, and a tied clock enters the top tree script's mean of the scan flops' arrivals.
     - high
     - Each spare flop is clocked from an ungated leaf (in the tile behind the root gate), has its enable on ``scan_en``, is stitched by location and has D tied. The reach rule exempts clock, scan enable, scan input and the chain's output, and the chain lengths follow the spares (tile 1,268 and 1,267).
     - the flow's scan check and the scan flush on the 1.3 layouts, and the floorplan and scan target check failing on a floating D, a removed cluster and a spare flop off its chain (r23)
     - closed (r23)
   * - E2. A plain incremental route changes untouched nets: extraction drops the router's patches, the router moves neighbours and clock trunks, and a pin-access stop forces untouched nets' wires off.
     - high
     - The ECO writes its database and DEF before extraction, holds every untouched net as special wiring, routes only the touched nets and splices their wiring into the DEF. The goal on rerouted nets is the count that the script prints as touched.
     - the null ECO and a test edit on the 1.2.1 top (r22); on the release 1.3 top the null ECO came out byte for byte as the base, and the real ECO's 20 rerouted nets equal its printed list, with cells added, removed, moved and resized all 0 (r24)
     - closed (r24)
   * - E3. The own checks and the hand-off writer named the top's build folder, so they would have judged 1.3's top as the ECO's.
     - high
     - Every own check and the hand-off writer take the top's build folder (``TOP_BUILD``) and the tile's (``TILE_BUILD``), by default the current ones, and print the netlist and database that they read. Release 1.3 is built and judged by these scripts.
     - each check pointed at an empty folder fails, and a second top folder gets its own results (r21); release 1.3's ``make signoff`` (r23)
     - closed (r23)
   * - E4. CI is already at its aim, and a second top bench has no budget.
     - medium
     - The ECO's CI part is budgeted before it lands, and the time is won back from the hand mutants' builds. The simulator cannot rebuild one module of a bench alone, so the runner compiles its runtime once and the tile once as a library, builds each mutant from its bench's record of sources, and builds without optimization where the runs take seconds.
     - a timed ``.ci/run`` on six cores, part by part beside r20: 931 s with the ECO's bench part, against 1,219 s before, and 4,406 CPU seconds against 6,886 (r25)
     - closed (r25)
