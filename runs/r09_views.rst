Hand-off views and their check at chip level
============================================

The views were made from the layouts of the rebuild on the RTL of ``dad9f90`` (tile of 2026-12-23 15:44 UTC,
top of 16:15 UTC), copied into this build folder. Both synthesis records show the RTL and constraints of
this branch. ``make handoff``, ``make flat-timing`` and ``make view-check`` ran with four threads.

The first chip-level check of the top failed in several ways, each traced to a cause and mended as follows.

- The model writer leaves out exceptions with ``-to`` (warning LPN-0006). ``rst_n`` is bounded by
  ``set_max_delay 1000 -ignore_clock_latency -to [all_registers]``, and the model timed it against the
  clocks with the tree's latency taken off its check. Under the chip's latency-free bound it read 317.5 ps
  (SS) and 167.5 ps (FF) better than flat. Its checks now come from a second model written from ideal
  clocks. The four clock-crossing exceptions are dropped too, but they bound no port path.
- In shift mode ``scan_mode`` opens the reset synchronizers' bypass, and ``cfg_rst_n`` reaches ``cfg_ack``
  combinationally (flat: 1,656.0 ps of setup at SS). The functional view has no such arc, and read
  5,590.5 ps. Each mode now has views of its own.
- The port budgets count from the register nearest the mean clock arrival. Read flat, the helper picks it
  among the tiles' registers too, and at each corner anew. Sign-off reads the tiles as views, and the
  hand-off SDC fixes its SS choice. At the top that alone moved ``in_stream`` setup at SS from 28.3 to
  12.4 ps. The check therefore times the flat netlists under the hand-off SDC, and the ``.arrival`` files
  give the arrival at the register that SDC names. The arrival is taken with the SDC's clock driver,
  because the tree's delay follows the slew at the clock pin (about 6 ps at SS in the tile between no
  driver and ``BUFx4``).
- With those mended, the top's view still read up to 1.5 ps better than flat for hold at the ``clk`` scan
  inputs and 2.1 ps for the shift mode's ``cfg_rst_n`` to ``cfg_ack`` arc, the top's model being written
  over the tiles' models. The views now carry a guard band of 3 ps on every check and delay.

The check fails when it should. The top's functional views as the model writer gives them (guard band
added, ``rst_n`` not mended) failed, and so did the tile's FF view with the hold checks of ``fin_data[0]``
lowered by 20 ps. That port is not the worst of its group, and the first version of the check, which
compared groups only, passed it. The check now compares every port as well.

::

    view check FAILED:
    drnea func ss port rst_n setup: the view is 317.5 ps optimistic
    drnea func ss in_reset setup: the view is 317.5 ps optimistic
    drnea func ff port rst_n setup: the view is 167.5 ps optimistic
    drnea func ff in_reset setup: the view is 167.5 ps optimistic

    view check FAILED:
    drnea_tile func ff port fin_data[0] hold: the view is 17.0 ps optimistic

    view check passed: 112 group checks and 5584 port checks, none better in the view than in the flat run

The comparison of the handed-off views, in ps. "flat" is the level's routed netlists with their SPEF under
the hand-off SDC (the top with the tiles' netlists), "view" the chip-level OpenROAD session. "memory" tells
whether any timed path of the group passes a memory macro.

==========  =====  ======  ==========  =====  ======  ======  =========  ======
level       mode   corner  group       check  flat    view    view-flat  memory
==========  =====  ======  ==========  =====  ======  ======  =========  ======
drnea_tile  func   ss      in_bcast    setup  55.9    52.8    -3.1       no
drnea_tile  func   ss      in_bcast    hold   46.5    43.4    -3.1       no
drnea_tile  func   ss      in_force    setup  133.5   130.5   -3.0       no
drnea_tile  func   ss      in_force    hold   59.8    56.7    -3.1       no
drnea_tile  func   ss      in_control  setup  145.6   142.6   -3.0       no
drnea_tile  func   ss      in_control  hold   57.7    54.6    -3.1       no
drnea_tile  func   ss      in_scan     setup  156.4   153.4   -3.0       no
drnea_tile  func   ss      in_scan     hold   58.5    55.4    -3.1       no
drnea_tile  func   ss      out_force   setup  192.3   159.9   -32.4      no
drnea_tile  func   ss      out_force   hold   93.6    61.7    -31.9      no
drnea_tile  func   ss      out_result  setup  165.0   142.6   -22.4      no
drnea_tile  func   ss      out_result  hold   93.8    61.8    -32.0      no
drnea_tile  func   ss      out_scan    setup  161.0   111.3   -49.7      no
drnea_tile  func   ss      out_scan    hold   116.2   84.2    -32.0      no
drnea_tile  func   ff      in_bcast    setup  216.9   213.7   -3.2       no
drnea_tile  func   ff      in_bcast    hold   17.0    14.0    -3.0       no
drnea_tile  func   ff      in_force    setup  252.8   249.6   -3.2       no
drnea_tile  func   ff      in_force    hold   20.4    17.4    -3.0       no
drnea_tile  func   ff      in_control  setup  267.7   264.5   -3.2       no
drnea_tile  func   ff      in_control  hold   19.7    16.7    -3.0       no
drnea_tile  func   ff      in_scan     setup  266.6   263.4   -3.2       no
drnea_tile  func   ff      in_scan     hold   23.0    20.0    -3.0       no
drnea_tile  func   ff      out_force   setup  284.2   266.3   -17.9      no
drnea_tile  func   ff      out_force   hold   44.0    26.5    -17.5      no
drnea_tile  func   ff      out_result  setup  271.1   258.8   -12.3      no
drnea_tile  func   ff      out_result  hold   43.2    25.6    -17.6      no
drnea_tile  func   ff      out_scan    setup  269.4   243.5   -25.9      no
drnea_tile  func   ff      out_scan    hold   52.7    35.0    -17.7      no
drnea_tile  shift  ss      in_bcast    setup  3655.9  3652.8  -3.1       no
drnea_tile  shift  ss      in_bcast    hold   46.5    43.4    -3.1       no
drnea_tile  shift  ss      in_force    setup  3733.5  3730.5  -3.0       no
drnea_tile  shift  ss      in_force    hold   59.8    56.7    -3.1       no
drnea_tile  shift  ss      in_control  setup  3745.6  3742.6  -3.0       no
drnea_tile  shift  ss      in_control  hold   57.7    54.6    -3.1       no
drnea_tile  shift  ss      in_scan     setup  3756.4  3753.4  -3.0       no
drnea_tile  shift  ss      in_scan     hold   58.5    55.4    -3.1       no
drnea_tile  shift  ss      out_force   setup  3792.3  3759.9  -32.4      no
drnea_tile  shift  ss      out_force   hold   93.6    61.7    -31.9      no
drnea_tile  shift  ss      out_result  setup  3765.0  3742.6  -22.4      no
drnea_tile  shift  ss      out_result  hold   93.8    61.8    -32.0      no
drnea_tile  shift  ss      out_scan    setup  3761.0  3711.3  -49.7      no
drnea_tile  shift  ss      out_scan    hold   116.2   84.2    -32.0      no
drnea_tile  shift  ff      in_bcast    setup  3816.9  3813.7  -3.2       no
drnea_tile  shift  ff      in_bcast    hold   17.0    14.0    -3.0       no
drnea_tile  shift  ff      in_force    setup  3852.8  3849.6  -3.2       no
drnea_tile  shift  ff      in_force    hold   20.4    17.4    -3.0       no
drnea_tile  shift  ff      in_control  setup  3867.7  3864.5  -3.2       no
drnea_tile  shift  ff      in_control  hold   19.7    16.7    -3.0       no
drnea_tile  shift  ff      in_scan     setup  3866.6  3863.4  -3.2       no
drnea_tile  shift  ff      in_scan     hold   23.0    20.0    -3.0       no
drnea_tile  shift  ff      out_force   setup  3884.2  3866.3  -17.9      no
drnea_tile  shift  ff      out_force   hold   44.0    26.5    -17.5      no
drnea_tile  shift  ff      out_result  setup  3871.1  3858.8  -12.3      no
drnea_tile  shift  ff      out_result  hold   43.2    25.6    -17.6      no
drnea_tile  shift  ff      out_scan    setup  3869.4  3843.5  -25.9      no
drnea_tile  shift  ff      out_scan    hold   52.7    35.0    -17.7      no
drnea       func   ss      in_stream   setup  12.4    8.3     -4.1       no
drnea       func   ss      in_stream   hold   90.9    88.3    -2.6       no
drnea       func   ss      out_stream  setup  138.8   107.5   -31.3      no
drnea       func   ss      out_stream  hold   63.4    31.7    -31.7      no
drnea       func   ss      in_scan     setup  177.1   169.6   -7.5       no
drnea       func   ss      in_scan     hold   122.5   118.0   -4.5       no
drnea       func   ss      out_scan    setup  603.0   571.5   -31.5      no
drnea       func   ss      out_scan    hold   77.6    45.8    -31.8      no
drnea       func   ss      in_cfg      setup  2690.5  2686.7  -3.8       no
drnea       func   ss      in_cfg      hold   32.8    29.9    -2.9       no
drnea       func   ss      out_cfg     setup  2598.7  2587.4  -11.3      no
drnea       func   ss      out_cfg     hold   179.8   172.2   -7.6       no
drnea       func   ss      in_reset    setup  745.7   728.9   -16.8      no
drnea       func   ss      in_reset    hold   none    none               -
drnea       func   ff      in_stream   setup  243.7   239.7   -4.0       no
drnea       func   ff      in_stream   hold   34.8    32.1    -2.7       no
drnea       func   ff      out_stream  setup  314.0   294.3   -19.7      no
drnea       func   ff      out_stream  hold   24.9    4.2     -20.7      no
drnea       func   ff      in_scan     setup  474.7   467.3   -7.4       no
drnea       func   ff      in_scan     hold   46.3    41.6    -4.7       no
drnea       func   ff      out_scan    setup  743.5   723.7   -19.8      no
drnea       func   ff      out_scan    hold   30.2    9.5     -20.7      no
drnea       func   ff      in_cfg      setup  2833.8  2830.0  -3.8       no
drnea       func   ff      in_cfg      hold   13.6    10.9    -2.7       no
drnea       func   ff      out_cfg     setup  2801.0  2793.5  -7.5       no
drnea       func   ff      out_cfg     hold   75.8    70.1    -5.7       no
drnea       func   ff      in_reset    setup  874.0   865.6   -8.4       no
drnea       func   ff      in_reset    hold   none    none               -
drnea       shift  ss      in_stream   setup  4962.4  4958.3  -4.1       no
drnea       shift  ss      in_stream   hold   90.9    88.3    -2.6       no
drnea       shift  ss      out_stream  setup  5088.8  5057.5  -31.3      no
drnea       shift  ss      out_stream  hold   63.4    31.7    -31.7      no
drnea       shift  ss      in_scan     setup  4777.1  4769.6  -7.5       no
drnea       shift  ss      in_scan     hold   122.5   118.0   -4.5       no
drnea       shift  ss      out_scan    setup  5203.0  5171.5  -31.5      no
drnea       shift  ss      out_scan    hold   77.6    45.8    -31.8      no
drnea       shift  ss      in_cfg      setup  1656.0  1655.0  -1.0       no
drnea       shift  ss      in_cfg      hold   32.8    29.9    -2.9       no
drnea       shift  ss      out_cfg     setup  1656.0  1655.0  -1.0       no
drnea       shift  ss      out_cfg     hold   179.8   172.2   -7.6       no
drnea       shift  ss      in_reset    setup  none    none               -
drnea       shift  ss      in_reset    hold   none    none               -
drnea       shift  ff      in_stream   setup  5193.7  5189.7  -4.0       no
drnea       shift  ff      in_stream   hold   34.8    32.1    -2.7       no
drnea       shift  ff      out_stream  setup  5264.0  5244.3  -19.7      no
drnea       shift  ff      out_stream  hold   24.9    4.2     -20.7      no
drnea       shift  ff      in_scan     setup  5074.7  5067.3  -7.4       no
drnea       shift  ff      in_scan     hold   46.3    41.6    -4.7       no
drnea       shift  ff      out_scan    setup  5343.5  5323.7  -19.8      no
drnea       shift  ff      out_scan    hold   30.2    9.5     -20.7      no
drnea       shift  ff      in_cfg      setup  1823.3  1820.9  -2.4       no
drnea       shift  ff      in_cfg      hold   13.6    10.9    -2.7       no
drnea       shift  ff      out_cfg     setup  1823.3  1820.9  -2.4       no
drnea       shift  ff      out_cfg     hold   75.8    70.1    -5.7       no
drnea       shift  ff      in_reset    setup  none    none               -
drnea       shift  ff      in_reset    hold   none    none               -
==========  =====  ======  ==========  =====  ======  ======  =========  ======

Clocked inputs read 2.6 to 7.5 ps worse than flat at the top and 3.0 to 3.2 ps at the tile, ``rst_n``
16.8 ps (SS) and 8.4 ps (FF), and the shift mode's ``cfg_rst_n`` to ``cfg_ack`` arc 1.0 and 2.4 ps. Clocked
outputs read 5.7 to 31.8 ps worse at the top and 12.3 to 49.7 ps at the tile, mostly from the credit between
the launching and the reference register that flat timing takes and the chip cannot, and from the recipe's
use of the early and late arrivals.

The manifest of this run begins::

    # hand-off views of tahoma-drnea, written by scripts/handoff.py (make handoff)
    drnea_tile: layout of 2026-12-23 15:44 UTC (build/drnea_tile/final.def), synthesized from the commit's RTL and constraints (7 files, build/drnea_tile/synth.record.json)
    drnea: layout of 2026-12-23 16:15 UTC (build/drnea/final.def), synthesized from the commit's RTL and constraints (24 files, build/drnea/synth.record.json)

Flat timing of this layout under the committed constraints misses setup in functional mode: -17.5 ps at SS
(TNS -46.4 ps) on ``u_state.g_lane[1].u_lane.op_operand[3]`` to ``product_sum[22]``, with hold +2.9 ps at FF
and max-slew violations of up to 153.5 ps over the 320 ps limit (``_138613_/A2``). The tile alone has
+22.3 ps and +11.7 ps. These belong to the layout, not to the views, and were not worked on here.

Not run: sign-off on these layouts, and any check of the views at TT, where flat timing has no run. The
check compares pins by name and direction only: the LEF's shapes, the GDS against the LEF, and the netlists
and SPEF beyond their being read were not checked. The handed-off SPEF is the flow's extraction; sign-off
extracts afresh with its own via resistances, and the two were not compared.
