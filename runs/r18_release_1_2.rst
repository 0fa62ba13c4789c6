Release 1.2
===========

Release 1.2 is the top's power and area recovery on the tile and outline of release 1.1: the clock tree balanced (r16), the scan chains taken gate by gate, two groups of register copies taken out and the top's ungated registers given clock gates (r17). ``make signoff`` built both levels at commit ``3d83631`` in an empty build folder, and ``make release`` wrote the hand-off views from that build at ``f9ea61d``. Both levels give ``SIGNOFF PASS`` in their whole runs (tile 26 checks, top 29) and under the release bars (tile 27, top 30). The tile's layout is that of release 1.1, rebuilt from the same files. The censuses of the top come from ``make census`` on this build, in ``runs/r18_*.tsv``.

Targets of the recovery
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r15)
     - Release 1.2
   * - hold buffers at the top
     - 20,646
     - 5,811
   * - of them at memory inputs
     - 2,588
     - 2,353
   * - outside the memory inputs
     - 18,058
     - 3,458 (19.1%, target at most 33.3%)
   * - top registers' clock arrival at SS, spread (``top_registers_skew_ps``)
     - 151.7 ps
     - 45.7 ps (567.9 to 613.6 ps, target 50 ps)
   * - the same at FF
     - 74.6 ps
     - 33.9 ps (343.9 to 377.8 ps)
   * - tiles within the insertion range that the balance gives
     - 4 of 12
     - 12 of 12, the closest 3.7 ps inside (tile 7)
   * - top registers' mean after the tiles' registers' mean
     - +30.7 ps
     - -9.1 ps
   * - register copies without placed need (``lane_clone_groups_without_need``)
     - 3 groups
     - 0 (6 groups, 1,915 copies)
   * - the top's own flops behind a clock gate
     - 76.47%
     - 93.09% (16,802 of 18,049)
   * - enable slack of the new gates at the tree stage
     - 
     - 203.6 ps or more (r17)
   * - idle power over the macro (``idle_cell_power_mw``)
     - 10.89 mW
     - not measured (target 9.35 mW)
   * - top's full-load cell power (``full_top_cell_power_mw``)
     - 31.53 mW
     - not measured
   * - sign-off power estimate of the macro
     - 122.67 mW
     - 120.72 mW
   * - top cell area (sign-off)
     - 19,216 um2
     - 17,780 um2
   * - top cells after synthesis
     - 86,997
     - 87,203

Hold buffers by class, the same rules as in r15:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
     - Cause in 1.2
   * - memory inputs
     - 2,588
     - 2,353
     - the memories' flat 50 ps hold; the late memory twins are fed one level up
   * - ports
     - 1,276
     - 876
     - the budgets' 0 ps minimum input delay with 13 to 15 ps to the first register, unchanged
   * - shift paths into SI
     - 10,406
     - 759
     - the joins between clock gates' subtrees that remain in each chain
   * - functional register to register
     - 3,900
     - 1,822
     - the skew left on global routes, where 1,136 of them were added
   * - clock gate enables
     - 
     - 1
     - 
   * - the ECO's
     - 2,476
     - 0
     - the routed database met setup, so the ECO's repair round did not run

The idle-power measurement (``make idle-power``) ran its simulations and stopped in the timer's reading of the pin activity of the routed top: ``read_vcd`` ends with ``stoll`` on both windows' dumps, in the build of record and in an earlier trial build, while the dumps of release 1.1 read. A dump cut after its first time step still fails, and its header alone reads, so the reader stops on the first values. Wide values with their top bit set, such as the 64-bit memory pins, are one suspect, not confirmed. The cause was not found, so idle power, its share of full load and the top's full-load power stay unmeasured, and ``signoff/pending`` lists them. The power census of r15 estimated that gating the groups of r17 saves 3.66 to 4.95 mW of the top's 10.31 mW in idle, which would bring the macro to about 6 to 7 mW; that is an estimate, not a measurement. The sign-off's own power estimate, from the bench's activity without cell delays, fell by 1.95 mW.

Specification limits
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - sign-off verdict
     - SIGNOFF PASS
     - both levels
     - both levels
   * - top setup / hold (sign-off)
     - met
     - +30.4 / +11.3 ps
     - +66.2 / +9.1 ps
   * - flat timing, func (setup / hold)
     - met
     - +13.0 / +11.0 ps
     - +19.7 / +9.4 ps
   * - flat timing, shift (setup / hold)
     - met
     - +780.9 / +11.0 ps
     - +776.1 / +9.4 ps
   * - top IR drop
     - 1.5%
     - 0.95%
     - 0.93% (6.49 mV)
   * - clock pin slew at TT
     - 60 ps
     - 53.9 ps
     - 46.5 ps
   * - port skew
     - 50 ps
     - 41.1 ps
     - 7.3 ps
   * - top's starting utilization
     - 52 +- 2%
     - 50.5%
     - 50.5% (13,162 um2 in 26,066 um2)
   * - die
     - 126,000 um2
     - 112,394 um2
     - 112,394 um2
   * - pass cycles
     - 1,200
     - 1,186
     - 1,186
   * - SLVT over the macro
     - 28%
     - 1.90% (top 3.43%)
     - 2.29% (top 4.86%)
   * - scan flush, reset simulation
     - pass
     - pass
     - pass, with the chains in their new order
   * - view check
     - pass
     - pass
     - pass (112 group and 5,584 port checks)

Hold at the top is 2.2 ps lower than in 1.1 in sign-off and 1.6 ps lower flat, still positive. The hold repair aims at 10 ps on each stage's estimate, and the extracted worst end came 0.9 ps under that aim. The top's SLVT share rose, in part because the hold buffers it lost were RVT cells, which shrinks the share's base; the rest was not traced. The view check (``make view-check``) passed on these views: 112 group checks and 5,584 port checks, none better in the view than in the flat run.

.. image:: r18_top_arrivals.png
