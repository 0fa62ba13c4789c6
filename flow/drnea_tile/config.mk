export DESIGN_NAME = drnea_tile
export PLATFORM    = asap7

export VERILOG_FILES = rtl/drnea_pkg.sv \
                       rtl/drnea_lane.sv \
                       rtl/drnea_vstore.sv \
                       rtl/drnea_clock_gate.sv \
                       rtl/drnea_sync.sv \
                       rtl/drnea_tile.sv
export SDC_FILE = constraints/drnea_tile.func.sdc

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# floorplan
# The die is a square on the top's 2.16 um grid, sized by the floorplan script from the synthesized
# cells and taps: the largest side whose rows they fill to CORE_UTILIZATION within the tolerance.
export CORE_UTILIZATION           = 58
export CORE_UTILIZATION_TOLERANCE = 2
export CORE_MARGIN                = 1.08
export FLOORPLAN_TCL              = flow/scripts/floorplan_tile.tcl
export PDN_TCL           = flow/scripts/pdn_tile.tcl
export PIN_LAYER         = M3

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# share of each layer's tracks that global routing leaves to detailed routing
export ROUTING_ADJUSTMENTS = M2-M5 0.25

# placement
export PLACE_DENSITY = 0.66

# threads
export NUM_CORES     = 8
export SYNTH_THREADS = 8

# clock tree: the spare flops, scattered over the tile behind the root gate, drew clusters 35 um and
# more across with one to four sinks, which arrived up to 20 ps early and lengthened the whole tree
# (30.6 ps of skew behind the root gate against the limit of 25). Clusters of at most 20 um keep
# them on short branches: 15.6 ps (r23).
export CTS_ARGS = -max_skew 25 -max_slew 70 -sink_clustering_max_diameter 20

# spare cells (plan, Spare cells): staggered rows a quarter of the core apart, flops behind the root
# clock gate
export SPARE_MIX = INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
                   OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2
export SPARE_FLOP       = SDFHx1_ASAP7_75t_R
export SPARE_TIE        = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 13
export SPARE_PITCH      = 35.64
export SPARE_REACH      = 23
export SPARE_CLOCK      = root_gate
