Interval behind a long result message
=====================================

The sequencer holds the launch of ``FORM(n - 1)``, the first step of the backward sweep, while the output
stream is still sending the previous result message (``wait_result`` and ``out_busy`` in
``rtl/drnea_seq.sv``). For this run the wait was measured in the simulator, since the cycle model's
interval rule left it out.

What was run
------------

A copy of the system bench at commit ``cb1b6fe`` with one more test, outside the bench's runs and not
committed, in Verilator 5.046 at the bench's default 1 ns clock with ``out_ready`` high. Four cases were
written by the model into a copy of ``tests/cases``, each run at five lanes by ``drnea_model.Machine``
and written by ``make_cases.image``:

- ``prism1`` and ``rev1``: one link on the base, prismatic and revolute (``trees.make_words`` seed 11),
  gravity as ``chain1``;
- ``chainx24`` and ``chainx23``: revolute chains of 24 and 23 links, columns 0 to 11, seed 5, scale 0.6.

The test queued ``chainx24``, ``prism1``, ``chainx24``, ``rev1``, ``chainx23``, ``prism1`` through
``seq_add_full`` and ``run_sequence`` (contexts 0 and 1 in turn), and printed the cycles between result
headers. The run ended in ``BENCH PASS``: every beat matched the model.

Result
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Behind
     - Previous message (beats)
     - Pass length, model (cycles)
     - Interval between headers (cycles)
   * - ``prism1``
     - ``chainx24``
     - 121
     - 175
     - 178
   * - ``rev1``
     - ``chainx24``
     - 121
     - 179
     - 180
   * - ``prism1``
     - ``chainx23``
     - 116
     - 175
     - 176

The prismatic pass reaches ``FORM(0)`` at cycle 124 after it is taken and the revolute one at 128 (model).
Behind the 24-link message the prismatic pass waits 2 cycles there, and the revolute pass not at all. Behind
the 23-link message the prismatic pass does not wait. The interval rule of the cycle model gives 176 in the
first row, and ``drnea_model.back_to_back``, which holds ``BWD(n - 1)`` until the previous message's beat
count, gives 176 too. The cycle model, the plan's Sequencer and Cycle budget sections, the interface's
Outcomes where requests meet and design review O3 now state the wait.
