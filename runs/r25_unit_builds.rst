Unit builds
===========

The unit runner (``make unit``) lints and parses every unit, builds the eight unit benches, runs them with
their bad-input runs, and builds and runs the 70 hand mutants. Until now each mutant copied its bench's
sources, changed one file and built the bench from scratch, which compiled the simulator's runtime (about
8 s) and the whole model at the simulator's default optimization. The mutants took about 1,870 of the
2,378 serial seconds in r20, although their runs last under two seconds, except for the lane's.

The simulator cannot build a bench again with only the mutated module recompiled. It flattens a bench into
one model, and a mutant changes the header of the model's root class, which every C++ file of the model
includes, so none of the bench's compiled objects could be kept. Its only separately compiled units,
hierarchical blocks and libraries, refuse the benches' references into the modules that the mutants change,
and those references are how the benches watch the clock gates. Tools (Unit benches) gives the simulator's
messages. The runner now shares what the simulator does allow:

- The simulator's runtime is compiled once into ``build/unit/runtime`` and linked by every bench and
  mutant. A build first compares the commands that its own makefile would compile each runtime object with
  against those that the runtime was compiled with.
- The tile, the one large module that no bench reaches into or mutates, is compiled once into a library.
  ``top_smoke_tb`` and its two broadcast mutants link it in place of the tile's source, and the 19 smoke
  runs give the same check counts as with the flat build.
- Every build writes a record of its sources with their hashes. A mutant copies and changes only its own
  file and is built from its bench's record with the copy in its place. A library whose record lists the
  mutated file, a package or any source of the tile, is built again in the mutant's folder.

The next saving that drops nothing is a quick build, one C++ file without optimization, wherever the runs
take seconds. These are the builds of every mutant but the lane's, of every bench but ``lane_tb``, and of the
tile's library. A mutant of ``seq_tb`` compiled in 4.5 s in place of 26 s, and its run took 0.17 s in place
of 0.03 s. The lane bench's sweep takes about 100 s with optimization, and its mutants ran for up to 158 s
without, so ``lane_tb`` and its mutants keep the optimization.

Figures
-------

Each run below is ``make unit UNIT_JOBS=4`` from an empty build folder on cores 0 to 3 under ``taskset``,
timed by ``/usr/bin/time -v``. Other work was running on the machine's other cores, and some of it was not
pinned. The load is the one-minute figure of ``uptime`` at the start and the end, and the mean of samples
taken every 30 s, with the runner's own four jobs included. The two runs of the old runner show how much
the load alone moves the figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time (s)
     - CPU time, user and system (s)
     - Load at start, end, mean
     - Results
   * - old runner, 03:49 UTC
     - ``1b00da2``
     - 836
     - 3,278
     - 0.06, 13.68, not sampled
     - 131 passed, 0 failed
   * - old runner, 05:16 UTC
     - ``1b00da2``
     - 977
     - 3,595
     - 12.26, 14.17, 16.6
     - 131 passed, 0 failed
   * - new runner, 05:37 UTC
     - ``477a6bd``
     - 348
     - 1,180
     - 9.13, 19.32, 17.7
     - 131 passed, 0 failed

The full result lists of the three runs are identical, line for line and in order, and so are the 131 PASS
lines among them. Every mutant was killed on the same check as before. The wrapper of ``a256f43``, which
only changes when the runtime is compiled again, gave the same list in an untimed run on three cores.

The builds alone compare as follows, in seconds, between the first and the last run above. The old
figures are the simulator's own times in the build logs. The new ones run from the creation of a build's
folder to its record, or for a mutant to the end of its build log, which for the register port's mutants
also covers the structure checks. A mutant's figure is the mean over the bench's mutants.

.. list-table::
   :header-rows: 1

   * - Build
     - Old runner
     - New runner
   * - runtime
     - about 8 in every build
     - 13, once
   * - tile library
     - none
     - 8, once
   * - ``lane_tb``, ``tile_tb``, ``tile_prog_tb``, ``fstore_tb``
     - 20, 47, 30, 26
     - 11, 11, 10, 5
   * - ``state_tb``, ``seq_tb``, ``io_tb``, ``top_smoke_tb``
     - 68, 37, 26, 124
     - 26, 4, 5, 22
   * - a mutant of ``lane_tb`` (3), ``tile_tb`` (4), ``tile_prog_tb`` (4), ``state_tb`` (12)
     - 19, 42, 32, 66
     - 7, 16, 12, 31
   * - a mutant of ``seq_tb`` (18), ``io_tb`` (27), ``top_smoke_tb`` (2)
     - 31, 27, 129
     - 7, 8, 22

Bad inputs
----------

The runner was seen to fail on stale and missing shared builds in a scratch copy of ``477a6bd``, which was
not committed. After ``tb/unit/run_units.sh tile top_smoke`` had passed there, a comment line was added to
``rtl/drnea_vstore.sv``, a source of both benches, and ``tb/unit/run_units.sh mutants`` ran. No bench other
than those two had been built::

    FAIL mutant lane_lsb (drnea_lane.sv): no current build of lane_tb (see .../mutants/lane_lsb/build.log)
    FAIL mutant tile_id (drnea_tile.sv): no current build of tile_tb (see .../mutants/tile_id/build.log)
    FAIL mutant bcast_copy1_lane1 (drnea_bcast.sv): no current build of top_smoke_tb (see ...)
    unit: 0 passed, 46 failed

The builds' logs name the causes::

    unit sim: .../build/unit/tile_tb/record was built from another .../rtl/drnea_vstore.sv
    unit sim: .../build/unit/top_smoke_tb/record was built from another .../rtl/drnea_vstore.sv
    unit sim: no build record .../build/unit/lane_tb/record

With the comment removed and the wrapper of ``a256f43`` in the copy, the runtime's record was changed to
say that one runtime object had been compiled at another optimization, and ``tb/unit/run_units.sh mutants``
ran. The mutants of the two built benches failed on the runtime::

    FAIL mutant tile_id (drnea_tile.sv): no current build of tile_tb (see .../mutants/tile_id/build.log)
    FAIL mutant bcast_copy1_lane1 (drnea_bcast.sv): no current build of top_smoke_tb (see ...)
    unit: 0 passed, 46 failed
    unit sim: the runtime in .../build/unit/runtime was compiled with other options than
    .../mutants/tile_id/obj needs for verilated.o

A run with a bench step builds the runtime first, and ``tb/unit/run_units.sh tile`` then compiled it again
and passed (``unit: 1 passed, 0 failed``). At ``477a6bd`` the runtime step had kept it, and the same run
failed with ``FAIL tile_tb builds`` and ``FAIL tile_tb random: not built``. With the runtime removed after a
passing build of ``tile_tb``, ``tb/unit/run_mutants.sh tile_id`` failed with ``no current build of tile_tb``
and ``unit sim: no build record .../build/unit/runtime/record``. Every failing run exited with status 1.

The same copy added three mutants that were not committed: one of the package under ``top_smoke_tb``
(``SRC_ZERO`` and ``SRC_FIN`` swapped), one of ``drnea_tile.sv`` under ``top_smoke_tb``, which only the
library reads, and the same package mutant under ``tile_tb``. Both mutants under the top's bench built the
tile's library again in their own folders and linked it, while ``bcast_copy1_lane1`` linked the shared
library. The old runner, at ``1b00da2`` with the same three mutants, gave the same three results and the
same run logs, apart from paths and times::

    mutant pkg_src_top (drnea_pkg.sv): killed by top_smoke_tb
    mutant tile_id_top (drnea_tile.sv): killed by top_smoke_tb
    mutant pkg_src_tile (drnea_pkg.sv, s/SRC_ZERO = 2, SRC_FIN = 3/SRC_ZERO = 3, SRC_FIN = 2/): SURVIVED

The last one survives in both runners, because ``tile_tb`` takes its operand kinds from the same package,
so the swap changes the bench and the tile alike. It is not in the list.

Not done
--------

A compiler cache was not tried, because none is installed and CI would have to install one. The state
unit's lanes were not tried as a library, because the library's wrapper takes no parameters. The parse of
the unchanged files is not shared, and each mutant is parsed again (0.2 s to 5 s). The quick builds change
how the benches' models are compiled, not what they check, and the identical result lists are the only
evidence that they behave alike. A bench whose runs grow long has to leave ``--quick``. A record holds the
files that a build is given and would miss a file read through an include, which no unit source uses.
No run was made on an idle machine.

CI on six cores
---------------

With the unit builds and release 1.4's bench part (``eco-src`` and ``eco-bench``, the sign-off's lock, design
and bench groups on the patched copy at two jobs), ``.ci/run`` ran from an empty build folder at ``5237411``
on cores 9 to 14 under ``taskset``, with an empty ``HOME``, beside the release 1.3 build's whole sign-off of
the top, which was not pinned (load 11.8 to 12.4 over the run). Times in seconds, beside the fastest run of
r20:

.. list-table::
   :header-rows: 1

   * - Part
     - r20, 4 unit jobs, ``8fccaa5``
     - this run, ``5237411``
   * - sign-off bench, coverage and mutants
     - 1,071
     - 930
   * - unit runner (131 results)
     - 1,219
     - 489
   * - tile synthesis and placement
     - 28
     - 25
   * - tile equivalence
     - 28
     - 25
   * - tile early sign-off
     - 297
     - 294
   * - tile floorplan targets
     - 2
     - 3
   * - tile route, finish and views
     - 85
     - 82
   * - top synthesis
     - 50
     - 39
   * - top early sign-off
     - 376
     - 263
   * - ECO copy
     - 
     - 1
   * - ECO bench on the patched copy
     - 
     - 190
   * - ``.ci/run`` in all
     - 1,219
     - 931
   * - CPU time, user and system
     - 6,886
     - 4,406

``ci parts: 11 passed, 0 failed``. CI now ends within 20 minutes on six cores, with the sign-off's bench run
as its last part. The ECO part adds 191 s of wall time beside the rest, and about 300 CPU seconds, which the
unit builds more than win back. The patched copy's unit bench and its 36 mutants (``make eco-unit``, 63
results, 204 s at two jobs) are not in CI; ``make signoff`` runs them for release 1.4.

