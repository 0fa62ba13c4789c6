Overlapped steps (cycle model)
==============================

The pending miss ``pass_cycles_any_tree`` comes from the separate ``RESTORE``, ``SAVE`` and ``FORM`` steps, in which the state unit is idle. ``nest12`` needs six restores, five saves and six leaf loads, 480 cycles in all, and takes 1,494 cycles between result headers. The change plays each of them inside a neighbouring step: the restore at the head of the child's ``FWD`` (template ``FWDR``), the save inside the branch link's own ``FWD`` as a first push record (``FWDS``), and the leaf load behind the parent's ``df`` in one stream of two records (``BWDL``). Only the last link keeps a ``FORM`` step.

A restore can only start once its stream may read, and the present rule held every stream until the previous step's pushes had landed, which cost ``FWDR`` 17 rows. The force store already serves writes first and reads a word in every free cycle, four words ahead at most. The generator now plays that port for every pair of templates and places each pop where its words are read, and the model plays it in every pass. With the stream started in the first row, ``FWDR`` takes 65 rows instead of 71.

Template rows at five lanes (revolute), from ``model/ucode.py --scheme overlap --report``:

.. list-table::
   :header-rows: 1

   * - Template
     - Rows
     - Step length
   * - ``FWD``
     - 52
     - 54 (state unit)
   * - ``FWDR``
     - 65
     - 65
   * - ``FWDS``
     - 57
     - 57
   * - ``FWDRS``
     - 70
     - 70
   * - ``BWD``
     - 22
     - 22
   * - ``BWDL``
     - 33
     - 33

Intervals between result headers, from ``model/cycles.py`` with and without ``--scheme overlap``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Present
     - Overlapped
   * - chain12
     - 1,038
     - 1,038
   * - star12
     - 1,062
     - 1,049
   * - quad_legs12
     - 1,038
     - 1,038
   * - branch2_nested
     - 1,022
     - 931
   * - fan6x2
     - 1,266
     - 1,109
   * - nest12
     - 1,494
     - 1,180

``model/all_trees.py`` played all 8,573,260 accepted 12-link trees by their summed steps, all joints revolute (no prismatic step is longer). The slowest is ``nest12`` in both schemes: 1,493 cycles a pass today, which makes the script exit 1, and 1,179 overlapped (about 33 minutes each). Hill climbing with prismatic joints (``model/slowest_tree.py --scheme overlap``) found the same figure, and at ten links the search and the enumeration agree at 996 cycles.

The overlapped model gave the same result messages as the present one on the named trees and on 400 random passes of 3 to 24 links, with no hazard, port or descriptor finding. ``model/selftest.py`` shows the new checks failing: templates scheduled as if the port had no writes are refused (19 pops), the model flags pops when reads reach the pop two cycles later (21 findings), and a store of one push descriptor is flagged (5 findings).

The review of the change found four faults and five open points (O1 to O5 of the design review). The high one, three live push records at an ``FWDS`` step, is fixed by delivering a step's descriptors with its pushes, 6 cycles after the step starts. A trial synthesis of the tile row table alone, untimed, gave 1,632 cells (145 um2) at 231 rows and 6,100 cells (466 um2) at the 615 rows of the change.

Not done in this run: the RTL of the sequencer and the force store, and with it the bench, the layouts and sign-off on the change. ``pass_cycles_any_tree`` stays pending until they are.
