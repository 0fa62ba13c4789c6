Overlapped steps
================

The pending miss ``pass_cycles_any_tree`` comes from the separate ``RESTORE``, ``SAVE`` and ``FORM`` steps, in which the state unit is idle. ``nest12`` needs six restores, five saves and six leaf loads, 480 cycles in all, and takes 1,494 cycles between result headers. The change plays each of them inside a neighbouring step: the restore at the head of the child's ``FWD`` (template ``FWDR``), the save inside the branch link's own ``FWD`` as a first push record (``FWDS``), and the leaf load behind the parent's ``df`` in one stream of two records (``BWDL``). Only the last link keeps a ``FORM`` step.

A restore can only start once its stream may read, and the present rule held every stream until the previous step's pushes had landed, which cost ``FWDR`` 17 rows. The force store already serves writes first and reads a word in every free cycle, four words ahead at most. The generator now plays that port for every pair of templates and places each pop where its words are read, and the model plays it in every pass. With the stream started in the first row, ``FWDR`` takes 66 rows instead of 71.

Template rows at five lanes (revolute), from ``model/ucode.py --report``:

.. list-table::
   :header-rows: 1

   * - Template
     - Rows
     - Step length
   * - ``FWD``
     - 52
     - 54 (state unit)
   * - ``FWDR``
     - 66
     - 66
   * - ``FWDS``
     - 57
     - 57
   * - ``FWDRS``
     - 71
     - 71
   * - ``BWD``
     - 22
     - 22
   * - ``BWDL``
     - 33
     - 33

Intervals between result headers, from ``model/cycles.py`` with ``--scheme steps`` and without:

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
     - 933
   * - fan6x2
     - 1,266
     - 1,114
   * - nest12
     - 1,494
     - 1,186

``model/all_trees.py`` played all 8,573,260 accepted 12-link trees by their summed steps, all joints revolute (no prismatic step is longer). The slowest is ``nest12`` in both schemes: 1,493 cycles a pass with separate steps, which makes the script exit 1, and 1,185 overlapped (about 33 minutes each). Hill climbing with prismatic joints (``model/slowest_tree.py``) found the same tree, and at ten links the search and the enumeration agree.

The overlapped model gave the same result messages as the present one on the named trees and on 400 random passes of 3 to 24 links, with no hazard, port or descriptor finding. ``model/selftest.py`` shows the new checks failing: templates scheduled as if the port had no writes are refused (19 pops), the model flags pops when reads reach the pop two cycles later (21 findings), and a store of one push descriptor is flagged (5 findings).

The review of the change found four faults and five open points (O1 to O5 of the design review). The high one, three live push records at an ``FWDS`` step, is fixed by delivering a step's descriptors with its pushes, 6 cycles after the step starts. A trial synthesis of the tile row table alone, untimed, gave 1,632 cells (145 um2) at 231 rows and 6,100 cells (466 um2) at the 615 rows of the change.

The RTL followed the model. The force store showed that a word read in port cycle ``c`` can be popped only by a row issued from ``c + 3``, not ``c + 2``: with tables scheduled at 2 the ``trees`` run gave wrong dtau/dqd for ``nest12`` on six links, and a stand-alone force store simulation popped the previous stream's word. The model took 3, which added a row to ``FWDR`` and ``FWDRS`` and 6 cycles to ``nest12``. The generator also learned that the step before an ``FWDR`` lasts as long as the longer of its two templates. The figures above are those of the final tables. All twelve runs of the system bench pass on the changed RTL, and the ``workload`` run, which now sends ``nest12`` and ``fan6x2`` back to back with the other four trees, gives ``FIGURE pass_cycles`` 1,186, equal to the model's interval for ``nest12``.

Not run with the change: coverage, mutants and the gate-level benches of the sign-off, which come with the next whole sign-off run.
