CI time
=======

CI runs ``make ci`` from ``.ci/run``. Until now its parts ran one after another: the sign-off's bench, coverage and mutants, then ``make unit`` with every lint run, unit bench, bad-input run and hand mutant in turn, then the tile through placement, its equivalence, its early sign-off and floorplan targets, the tile's views, synthesis of the top and the top's early sign-off. The specification's CI aims at 20 minutes, and the last whole CI had taken 2,969 s.

The unit runner now makes every lint and parse run, bench build, bench run, bad-input run and hand mutant a task of its own, and starts ``UNIT_JOBS`` of them at a time with one build thread each. Builds start first, because the runs wait for them, then the two mutants of the top, which have the longest builds. Every mutant builds in its own folder, and both mutant lists can be run by name. The results are printed in the old order, so the 131 PASS and FAIL lines are the same lines as before, and the runner still fails when one of them fails. ``make ci`` hands its parts to ``scripts/ci_parts.sh``, which runs the sign-off bench run, the unit runner, the tile's steps (one after another) and synthesis of the top side by side. The top's early sign-off starts once the tile's views and the top's netlist are there. A part starts only when every part it waits for has passed. The status of every part is collected, the logs are printed in a fixed order, and CI fails if any part failed or did not run.

The job counts are fixed in the ``Makefile`` and do not follow the machine's core count: three cores for the sign-off bench run (``CI_BENCH_JOBS``), four unit jobs (``CI_UNIT_JOBS``), and two cores for each early sign-off (``CI_EARLY_JOBS``). The flow's own thread counts are unchanged. Every run below started from an empty build folder, with all sources touched to one date, and ran on six cores (9 to 14) under ``taskset``. The first run is the old ``make ci``, timed part by part from outside with the same commands. The other two are the new ``.ci/run`` at 3 and at 4 unit jobs. Times are in seconds. In the new runs the parts overlap, so they do not add up to the total.

.. list-table::
   :header-rows: 1

   * - Part
     - Serial, 2026-12-24 22:09 UTC, 8f16215
     - Side by side, 3 unit jobs, 23:06 UTC, cda65a8
     - Side by side, 4 unit jobs, 23:30 UTC, 8fccaa5
   * - sign-off bench, coverage and mutants
     - 555
     - 930
     - 1,071
   * - unit runner (131 results)
     - 2,378
     - 1,292
     - 1,219
   * - tile synthesis and placement
     - 13
     - 22
     - 28
   * - tile equivalence
     - 11
     - 21
     - 28
   * - tile early sign-off
     - 66
     - 252
     - 297
   * - tile floorplan targets
     - 1
     - 2
     - 2
   * - tile route, finish and views
     - 64 (with top synthesis)
     - 89
     - 85
   * - top synthesis
     - 
     - 33
     - 50
   * - top early sign-off
     - 112
     - 288
     - 376
   * - ``.ci/run`` in all
     - 3,200
     - 1,292
     - 1,219
   * - CPU time, user and system
     - not measured
     - 6,525
     - 6,886

The serial run spent about 1,870 s of its 2,378 s unit time on the 70 hand mutants (by the times of their logs), and 126 s on the ``lane_tb`` sweep. In the first run side by side, the unit runner ended last, 362 s after the bench run, so the second run gave it a fourth job. In both runs the unit results matched those of the serial run line for line and in order (``unit: 131 passed, 0 failed``). The bench run passed the same items with the same survivors (90, 91, 94 and 96), and both early sign-off runs gave the same figures (``timed_endpoints=10250`` for the tile, ``44342`` for the top). The tail of the second run::

    ci: bench passed in 1071 s
    ci: unit passed in 1219 s
    ...
    ci: early-top passed in 376 s
    ci: 1219 s in all
    ci parts: 9 passed, 0 failed

CI is still above 20 minutes on six cores, because of how much work it has to do. The second run used 6,886 CPU seconds, so six cores cannot finish it in less than 1,148 s even if they are never idle. Most of the work is in the hand mutants, each of which builds its bench from scratch, and in the sign-off's mutants part. With the layout steps and the early sign-off runs beside them, the bench run and the unit runner take longer than they do alone (the top's early sign-off went from 112 s to 376 s), but none of these is the last part to end.

The runner was seen to fail on bad input in a scratch copy that was not committed. In that copy one bad-input run expected a message that its bench never prints, and the mutant list held three sequencer mutants: a real one, one that changes only a space, and one whose expression does not apply. The copy ran the unit runner (``fstore`` and ``mutants`` at 3 jobs) beside a passing part and a part that waits for the runner, through ``scripts/ci_parts.sh``::

    FAIL fstore_tb bad_collision fails on: a message the bench never prints (status 1, see build/unit/fstore_tb/bad_collision.log)
    PASS mutant walk_reset (drnea_seq_walk.sv): killed by seq_tb on: the walks ended outside S_WALK
    FAIL mutant no_change (drnea_seq.sv, s/assign st_read_on = state_on;/assign st_read_on = state_on ;/): SURVIVED
    FAIL mutant missing (drnea_seq.sv): expression did not apply
    unit: 2 passed, 3 failed
    ci: after-unit not run, because unit did not pass
    ci parts: 1 passed, 2 failed

The exit status was 1. An earlier try of the same demonstration ran two unit runners in one build folder, and they printed each other's results. Each run of the runner now keeps its results in a folder of its own.

During the second run, the release build's whole sign-off ran on the same machine without pinning, and some of its processes were seen on cores 9 to 14, so that run shared its six cores at times. The job counts were not timed on the 15 cores of CI's own machine.

After the merge with the idle-power fix, ``.ci/run`` passed again from an empty build folder at ``f06c95b`` in 1,235 s on the same six cores, beside the release run of the top (``ci parts: 9 passed, 0 failed``).
