Metal-only ECO of the top
=========================

A functional change after release 1.3 is to be made as a metal-only ECO on the routed top: the edit maps the
change onto spare cells, no cell is added, removed, moved or resized, and only the nets whose connections
changed are routed again. Every other net, the clock tree's included, keeps its wiring exactly. This record
covers the routing mechanism, built and tried on the release 1.2.1 top (``build/drnea``), which has no spare
cells, so the edit here is a test edit that changes no function.

Mechanism
---------

``make eco-layout`` and ``make eco-null`` run the stage (``flow/scripts/eco_metal.tcl``) on the routed top with
an edit and without one, three threads each, and write every result into a folder of their own
(``build/eco/drnea`` and ``build/eco_null/drnea``). The stage works in these steps.

1. It reads ``final.odb`` with both corners, as finishing does, and stops unless the database writes the
   start's ``final.def`` again byte for byte, since the frozen check starts from the DEF.
2. It sources the edit, which may only disconnect and connect pins, on old or new nets. It then stops if
   any cell was added, removed, moved, resized or changed its placement status, or if the scan chains are
   broken.
3. Every signal net whose pins changed, or that is new or gone, is touched. The stage prints each one and
   writes the list to ``touched.txt``. The touched nets lose their wires, and the design is written as
   ``patched.def``.
4. A scratch session of the same tool reads ``patched.def`` and makes every other signal net special, with
   its wire shapes as special wires (``flow/scripts/eco_route_held.tcl``). Both routers then take them as
   fixed metal. It routes only the touched nets, global and detailed, and writes their wires as the steps of
   the wire decoder (``rerouted.txt``).
5. The first session encodes those wires onto its own nets and compares their shapes with the scratch
   route's. It writes ``final.odb``, ``final.def`` and ``final.v`` before extraction, which drops the router's
   patches, then extracts with the finishing stage's rules and corners (``final.spef``) and reports timing.
6. ``tools/gds.tcl`` runs the router's check on the whole database (``final_drc.rpt``) and writes
   ``final.gds``, and ``eco-timing`` times the result in one session for each mode and corner.

The untouched nets are never routed in the first session, so their wires in ``final.odb`` are those of the
start database, not a copy.

Runs
----

Every run below read the release 1.2.1 copy in ``build/drnea``. The frozen runs use a scratch configuration
outside the repository (``build/eco_work/frozen.toml``), which includes ``signoff/drnea.limits.toml``, takes
the design's entries from ``signoff/drnea.toml``, points ``files.def``, ``gds`` and ``synth`` at the ECO's
folder, and sets ``[frozen] start = "build/drnea/final.def"`` with keep = base_layers, clock_tree, ports, pins,
pin_order and outline; ``-D eco_dir=FOLDER`` chooses the ECO's folder. Times are wall-clock on three threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Edit
     - Touched
     - Routed
     - Stage
     - Whole target
     - Frozen check
   * - ``make eco-null``
     - none
     - 0
     - 0
     - 24 s (scratch session 3 s)
     - 53 s
     - refused: "frozen.start is the final layout itself"
   * - ``make eco-layout``
     - ``flow/drnea/eco/relink_scan.tcl``, three scan links
     - 6
     - 3
     - 35 s (scratch route 15 s)
     - 65 s
     - pass, nets_rerouted = 6, 274 s; routing pass, 690 s
   * - twenty links (scratch copy of the test edit)
     - twenty scan links of 20 to 80 um
     - 40
     - 20
     - 33 s (scratch route 16 s)
     - 44 s, without timing
     - pass, nets_rerouted = 40
   * - pin swap (scratch edit)
     - inputs A and B of ``_090472_`` (``NAND2x1``) swapped, two nets of six pins
     - 2
     - 2
     - 35 s (scratch route 16 s)
     - without timing
     - pass, nets_rerouted = 2, 240 s

Null ECO
--------

With no edit the stage routed nothing, and its ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``
are byte for byte those of the start (``cmp``). The frozen check refuses such a pair, because its start is
then the final layout itself, so it gives no figure for the null ECO. The byte comparison stands in for it
and says more: no net was rerouted and every layer is unchanged.

::

    eco: no edit
    eco: 0 nets touched
    eco: scratch route, 3 s
    eco: 0 of 0 touched nets routed, 0 removed or left with fewer than two pins

Test edit
---------

The test edit takes the scan links that have one driver and one scan input, no port and 5 to 20 um of wire,
and moves both pins of the first three by name onto new nets (``eco_NAME``), deleting the old ones. Function
and cells stay as they were, but the three new nets have no wire and must be routed.

::

    eco: 6 nets touched
    eco: touched eco_net37692, new, 2 pins
    eco: touched eco_net39342, new, 2 pins
    eco: touched eco_net39347, new, 2 pins
    eco: touched net37692, removed
    eco: touched net39342, removed
    eco: touched net39347, removed
    eco: scratch route, 15 s
    eco: 3 of 6 touched nets routed, 3 removed or left with fewer than two pins

The frozen check counts the three new nets and the three deleted ones as rerouted, which equals the six
printed touched nets.

::

    PASS  frozen       6 of 6 items passed, 274 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    PASS  routing      6 of 6 items passed, 690 s
            pass opens: 0 of 123935 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6 ... router_violations=0

The router counted no violation in the scratch route (``eco_drc.rpt`` empty) nor in its check of the whole
final database (``final_drc.rpt`` empty). A comparison of the two DEF files net by net found every section
outside ``NETS`` identical, 123,935 nets in each, the three old nets gone, the three new ones added and no
other net changed, clock nets included. The new wires are 16.95, 10.12 and 7.10 um long, against 16.51, 9.92
and 6.64 um before. A second run of ``make eco-layout`` wrote the same ``final.def``.

The test edit only makes new nets and deletes old ones. A spare-cell ECO mostly changes the pins of nets
that stay, so a second scratch edit swapped the like inputs of one two-input NAND, whose two nets have six
pins each. The stage printed both as touched with 6 pins before and after, routed both whole, and the frozen
check gave nets_rerouted = 2 with every item passed and no cell changed. Both router reports were empty, and
no other net changed.

Twenty links and the plain incremental route
--------------------------------------------

To try the stage at the size of a spare-cell ECO, a scratch copy of the test edit moved twenty links of 20
to 80 um. The held route again changed no other net, and the frozen check gave nets_rerouted = 40 with every
item passed. The same edit with a plain incremental route in one session (``global_route -start_incremental``,
the edit, ``-end_incremental``, ``detailed_route``) ended clean, its violations falling from 82 to 0 over six
passes, but moved the wires of 149 untouched nets, three of them clock nets (``clknet_0__019828_`` among
them). The frozen check then gave nets_rerouted = 189 and passed its items, since clock_tree compares the
tree's cells, places and sinks, not its wires. With the three links of the test edit, the plain route
happened to move no other net.

.. list-table::
   :header-rows: 1

   * - Twenty links
     - Held route
     - Plain incremental route
   * - untouched nets changed
     - 0
     - 149
   * - clock nets changed
     - 0
     - 3
   * - nets_rerouted (frozen)
     - 40
     - 189
   * - router violations at the end
     - 0
     - 0

Timing
------

``eco-timing`` read the extracted top with the tiles' SS and FF views, setup at SS and hold at FF, one session
for each mode and corner. Its reports for the null ECO and for the test edit are identical, line for line,
to those of the start.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Start (ps)
     - Null ECO (ps)
     - Test edit (ps)
   * - func, SS, setup
     - 56.6
     - 56.6
     - 56.6
   * - func, FF, hold
     - 9.4
     - 9.4
     - 9.4
   * - shift, SS, setup
     - 776.1
     - 776.1
     - 776.1
   * - shift, FF, hold
     - 9.4
     - 9.4
     - 9.4

TNS is 0 in every session. At the three scan inputs of the test edit, in shift mode, hold slack at FF went
from 79.2, 69.7 and 70.9 ps to 81.3, 70.0 and 71.9 ps, and setup slack at SS lost 6.4, 1.1 and 3.0 ps of
more than 9.6 ns.

Bad inputs
----------

Each of these stopped the stage with status 2 before anything was routed.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - an edit that moves ``rebuffer39342`` by one site
     - ``eco: cell rebuffer39342 changed from {BUFx2_ASAP7_75t_R {58050 157680} R0 PLACED} to {BUFx2_ASAP7_75t_R {58104 157680} R0 PLACED}``
   * - an edit that makes it a ``BUFx3``
     - ``eco: the edit added, removed, moved or resized 1 cells``, with the new master
   * - an edit that adds a buffer
     - ``eco: cell eco_extra_buffer added``
   * - ``ECO_START_DEF`` set to ``placed.def``
     - ``eco: build/drnea/final.odb does not write build/drnea/placed.def again, so they are not one layout``

The shape comparison after the copy back was not seen to fail, since no run gave it a wrong wire.

What failed or was left out
---------------------------

Holding the untouched nets as special wiring worked on its first try, so no other way was tried. The
frozen check could not read the place-and-route tool's database as its start ("incompatible database schema revision
0.139 > 0.129"), so the start is the DEF. The first timing script read its worst slack in seconds and printed
0.0, and its query by path group returned one path for several groups; it now writes the timer's own
reports.

The scratch session has no timing, so the touched nets are routed without it. Its global router does not
count the held wires as usage, so its guides do not see crowding, and the detailed router finds the way.
Neither mattered for twenty links, but a long ECO net on a critical path may want a timing-driven route.
The sign-off's DRC deck, LVS, slack and electrical groups were not run on the ECO layouts, and no whole
sign-off was run.
