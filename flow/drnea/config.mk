export DESIGN_NAME = drnea
export PLATFORM    = asap7

export VERILOG_PACKAGES = rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv
export VERILOG_FILES    = $(VERILOG_PACKAGES) \
                          $(filter-out $(VERILOG_PACKAGES),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE      = constraints/drnea.func.sdc
export BLOCKS        = drnea_tile

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         build/drnea_tile/views/drnea_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         build/drnea_tile/views/drnea_tile_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan: the channel is chosen from the synthesized cells (flow/scripts/floorplan_top.tcl), unless
# TILE_CHANNEL is given
export DIE_AREA      =
export CORE_AREA     =
export TILE_CHANNEL ?=
export TILE_CHANNEL_MAX  = 12
export START_UTILIZATION = 52
export DIE_AREA_MAX      = 126000
export MEMORY_PIN_KEEPOUT = 6.48
# Every memory keeps 1.2 um from the tile rows, whose pins face the spine: an 84 um force memory in an
# 86.4 um spine. In the 86.4 um spine a force memory is a wall across M2 to M5, so force memories 1 and 2
# stand at the east end, where they cut no central logic, and force memory 0 under channel 0 (r13).
export MEMORY_CLEARANCE  ?= 1.2
export MEMORY_PAIRS      ?= link side res stack fwd stack
export FORCE_MEMORY_SITES ?= 0 east east
export FLOORPLAN_TCL = flow/scripts/floorplan_top.tcl
export PDN_TCL       = flow/scripts/pdn_top.tcl
export PIN_LAYER     = M4

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Share of each layer's tracks that global routing leaves to detailed routing. M6 and M7 carry few
# pins and keep 10%: at 25% the routes past force memory 1 overflowed 9,921 gcell edges (6,470 on
# M6), and their detours missed setup by 181 ps, although detailed routing then found room for them.
# Placement keeps 25% on every layer, which spreads the cells there: placed at 10%, the same die
# overflowed 1,319 edges, and 333 when placed at 25%.
export ROUTING_ADJUSTMENTS = M2-M5 0.25 M6-M7 0.10

# placement
export PLACE_DENSITY = 0.60

# scan: the tile's two chains, as its chain walk counts them, join three to a top chain
export SCAN_TCL         = flow/scripts/scan_top.tcl
export TILE_CHAIN_FLOPS = 1268 1267

# fast corner of the macros; the memories have one view, taken at both corners
export FAST_ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                              build/drnea_tile/views/drnea_tile_ff.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The repair on the routed database aims 20 ps over setup: flat timing across the tiles read the top's
# worst path 7 ps lower than sign-off did, with the ECO aiming at 5 ps (r13).
export ECO_SETUP_MARGIN = 20

# clock tree and layout
export CTS_TCL    = flow/scripts/cts_top.tcl
# the clock branches are balanced again on routed wires in the ECO stage (flow/scripts/clock_balance.tcl)
export CLOCK_BALANCE = 1
export ROUTE_TCL  = flow/scripts/route_top.tcl
export MEMORIES   = fakeram_256x64 fakeram_256x128 fakeregfile_128x64

# The register files' pins stand 0.024 um in front of the ends of their own M4 supply stripes, on
# every third track, and the router leaves markers there; extraction keeps its result despite them.
export EXTRACT_ARGS = -allow_connection_faults

# the tile's layout and the memories, of which the kit has views but no layout
export BLOCK_GDS_FILES = build/drnea_tile/final.gds
export GDS_ALLOW_EMPTY = fake.*

# threads
export NUM_CORES     = 8
export SYNTH_THREADS = 8

# register enables of the top become clock gates, as the tile's are in its RTL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# The reset synchronizers keep their borders. Merged into the logic they feed, their scan_mode
# bypass left rst_n on paths to 490 registers that case analysis could not cut.
export SYNTH_KEEP_MODULES = drnea_reset_sync

# macros of the top's own views, one corner a session (% is ss, tt or ff); the memories have one view
export VIEW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         build/drnea_tile/views/drnea_tile_%.lib

# spare cells (plan, Spare cells): staggered rows over the spine and channels, flops on the clock
# port's net like the other ungated registers
export SPARE_MIX = INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
                   OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2
export SPARE_FLOP       = SDFHx1_ASAP7_75t_R
export SPARE_TIE        = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 13
export SPARE_PITCH      = 64
export SPARE_REACH      = 40
export SPARE_CLOCK      = port
