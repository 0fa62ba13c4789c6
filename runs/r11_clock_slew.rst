Clock pin slew at TT at the top
===============================

The clock check of the sign-off (``signoff run signoff/drnea.toml --only clocks``) was run on the top built
from commit ``ce912a8`` in a scratch build folder. It failed on one register in both modes:

::

    FAIL  clocks       14 of 16 items passed, 1843 s
            fail slew/func/TT: 68.671 ps (at most 60), u_state.g_entry[72].value[6]$_DFF_P_/CLK; 1 of 18065 pins over
            fail slew/shift/TT: 68.671 ps (at most 60), u_state.g_entry[72].value[6]$_DFF_P_/CLK; 1 of 18065 pins over

Cause
-----

The register sits 59 um from its leaf buffer (a ``BUFx6f`` with two registers, behind a clock gate of the
state unit's entry 72). The tree builder had put it in that leaf's cluster at placement, and nothing moved it
later. At the tree stage the builder reported 66.1 ps as its largest slew at a register, against its own
``-max_slew`` of 70 ps, so the sign-off's 60 ps at TT had no margin. Of the 18,059 registers, 141 lay more
than 35 um from their leaf buffer.

Tried
-----

- ``-sink_clustering_max_diameter 50``: the largest slew at the tree stage stayed at 66.5 ps, so the run was
  stopped before routing.
- ``-max_slew 50``: the tree stage gave 50.8 ps, and routed setup improved from +22.6 to +43.6 ps in the flow.
  The sign-off's clock check, partly run, still read 61.3, 61.2 and 60.8 ps at TT on three coefficient
  registers, 39 to 51 um west of one ``BUFx12f`` leaf with 21 registers.
- Twins for registers over 30 um from their leaf, on the 50 ps tree: 353 registers on 135 twins. The registers
  came to 37 ps, but 1,140 more hold buffers crowded the channel at tile 5's clock pin, its route ran 185 um
  for a 47 um gap, and the pin read 131.7 ps.

Fix
---

The stock 70 ps tree is kept, and after the tree every register more than 35 um from its leaf buffer is
moved, with its neighbours within 20 um, to a twin of that buffer placed among them and driven from the
leaf buffer's input, as the memories' clock pins already are (``flow/scripts/cts_top.tcl``). 128 registers
went to 69 twins. The figures come from a TT session on the flow's own extraction (``final.spef``), which
read 129.2 ps where the sign-off read 131.7 ps on the layout above.

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst register clock pin at TT (ps)
     - Worst tile or memory clock pin (ps)
     - Flow setup (ps)
     - Flow hold (ps)
     - Hold buffers
   * - 70 ps, as before
     - 68.7
     - 49.4
     - +22.6
     - 
     - 8,960
   * - 50 ps
     - 61.3
     - under 53
     - +43.6
     - +9.8
     - 10,098
   * - 50 ps, twins over 30 um
     - 37.9
     - 129.2 (tile 5)
     - +12.9
     - +4.4
     - 11,288
   * - 50 ps, twins over 35 um
     - 37.9
     - under 37.9
     - +36.1
     - +3.2
     - 10,841
   * - 70 ps, twins over 35 um (kept)
     - 43.2
     - 48.7 (register file)
     - +32.6
     - +6.9
     - 9,355

The 50 ps tree with twins met the limit too, with more margin on slew, but with 1,500 more hold buffers
and 3.7 ps less hold than the kept one. The kept layout's sign-off is in the release record.

Not run: the sign-off's clock check on the kept layout before the release run; the flow's hold of the
first row was not noted. The 50 ps tree alone had the most setup and hold margin but misses the slew limit.
