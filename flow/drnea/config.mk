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

# floorplan
export DIE_AREA      =
export CORE_AREA     =
export TILE_CHANNEL  = 10.8
export SPINE_HALO    = 4.32
export FLOORPLAN_TCL = flow/scripts/floorplan_top.tcl
export PDN_TCL       = flow/scripts/pdn_top.tcl
export PIN_LAYER     = M4

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
