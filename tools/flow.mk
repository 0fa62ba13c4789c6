PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM

include $(DESIGN_CONFIG)

export PLATFORM_DIR
export BUILD_DIR = build/$(DESIGN_NAME)

# RVT first: the first library sets the units and the flops
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(foreach vt,$(filter-out SLVT,$(ASAP7_USE_VT)), \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export MACRO_LIB_FILES = $(filter-out build/%,$(ADDITIONAL_LIBS))
export TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS ?=
export ADDITIONAL_LIBS ?=
export PLACE_SITE   = asap7sc7p5t
export MAKE_TRACKS  = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL   = $(PLATFORM_DIR)/setRC.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BLOCK_GDS_FILES)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# an absent constraints file falls back to the placeholder in the build folder
export SDC_HELPER_DIR = /opt/signoff
export SYNTH_SDC_FILE := $(firstword $(wildcard $(SDC_FILE)) $(BUILD_DIR)/min.sdc)
export SYNTH_BLACKBOXES = $(BLOCKS)
export SYNTH_THREADS   ?= 4
export SYNTH_EFFORT    ?= 2
export SYNTH_LEAK_PRICE ?= 0.04
export NUM_CORES       ?= 4

SYNTH  = gatesyn
PNR    = laypnr
VIEWER = openroad

.PHONY: synth place image image-final density-picture views congestion cts groute route eco finish eco-metal eco-timing flat-timing flat-timing-faults clock-report census spare-cost spare-picture

synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(VERILOG_FILES) $(SYNTH_SDC_FILE) tools/synth.tcl $(DESIGN_CONFIG)
	mkdir -p $(BUILD_DIR)
	$(SYNTH) --run-record $(BUILD_DIR)/synth.record.json tools/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || (tail -40 $(BUILD_DIR)/synth.log; exit 1)
	python3 flow/scripts/cell_mix.py $(BUILD_DIR)/synth.v | tee $(BUILD_DIR)/synth_mix.txt

place: $(BUILD_DIR)/placed.def

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/synth.v $(FLOORPLAN_TCL) $(PDN_TCL) flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/scan.tcl $(SCAN_TCL) $(DESIGN_CONFIG) $(filter build/%,$(ADDITIONAL_LEFS))
	$(PNR) -exit flow/scripts/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -40 $(BUILD_DIR)/place.log; exit 1)
	$(MAKE) -f tools/flow.mk image

image-final:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/final.def $(VIEWER) -exit flow/scripts/save_image.tcl > $(BUILD_DIR)/image_final.log 2>&1

# the placement without the power grid: cell density in bins of DENSITY_BIN um, tiles and memories dark
DENSITY_BIN ?= 2.16
density-picture:
	python3 flow/scripts/density_map.py $(BUILD_DIR)/placed.def $(DENSITY_PNG) $(DENSITY_BIN) $(SC_LEF_FILES) $(ADDITIONAL_LEFS)

image:
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/scripts/save_image.tcl > $(BUILD_DIR)/image.log 2>&1
	python3 flow/scripts/density_map.py $(BUILD_DIR)/placed.def $(BUILD_DIR)/placed_density.png 2.16 \
	  $(SC_LEF_FILES) $(ADDITIONAL_LEFS) | tee $(BUILD_DIR)/placed_density.txt

views: $(foreach corner,ss tt ff,$(BUILD_DIR)/views/$(DESIGN_NAME)_$(corner).lib $(BUILD_DIR)/views/$(DESIGN_NAME)_shift_$(corner).lib) \
       $(foreach mode,func shift,$(BUILD_DIR)/views/$(DESIGN_NAME).$(mode).sdc)

# one session for each corner and mode (NAME_ss.lib is func, NAME_shift_ss.lib shift), so that each view
# holds its own corner's delays and its mode's arcs
$(BUILD_DIR)/views/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/final.def flow/scripts/views.tcl flow/scripts/view_arcs.py \
                                         $(foreach mode,func shift,$(BUILD_DIR)/views/$(DESIGN_NAME).$(mode).sdc)
	mkdir -p $(BUILD_DIR)/views
	VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_MODE=$(if $(findstring shift_,$*),shift,func) \
	  VIEW_LIB_FILES="$(call corner_libs,$(shell echo $(lastword $(subst _, ,$*)) | tr a-z A-Z))" \
	  VIEW_MACRO_LIBS="$(subst %,$*,$(VIEW_MACRO_LIBS))" \
	  $(PNR) -exit flow/scripts/views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/views_$*.log; exit 1)

# the constraints of each mode as written from the extracted layout at SS, for the hand-off
$(BUILD_DIR)/views/$(DESIGN_NAME).%.sdc: $(BUILD_DIR)/final.def flow/scripts/view_sdc.tcl constraints/$(DESIGN_NAME).%.sdc
	mkdir -p $(BUILD_DIR)/views
	VIEW_MODE=$* VIEW_LIB_FILES="$(LIB_FILES)" VIEW_MACRO_LIBS="$(subst %,ss,$(VIEW_MACRO_LIBS))" \
	  $(PNR) -exit flow/scripts/view_sdc.tcl > $(BUILD_DIR)/view_sdc_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/view_sdc_$*.log; exit 1)

# the tree builder's own limits: skew in ps, with a reserve for routing, and the slew aim at the registers
export CTS_ARGS ?= -max_skew 25 -max_slew 70

CTS_TCL ?= flow/scripts/cts.tcl

cts: $(BUILD_DIR)/cts.odb

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.def $(CTS_TCL) flow/scripts/load_corners.tcl
	STAGE_INPUT=placed $(PNR) -exit $(CTS_TCL) > $(BUILD_DIR)/cts.log 2>&1 || (tail -40 $(BUILD_DIR)/cts.log; exit 1)

ROUTE_TCL ?= flow/scripts/route.tcl

# a level that balances its clock branches (CLOCK_BALANCE) reads the balance script and the tile's SS arrival
# file in its route and ECO stages
BALANCE_INPUTS = $(if $(filter 1,$(CLOCK_BALANCE)),flow/scripts/clock_balance.tcl \
                   $(patsubst %.lib,%.arrival,$(filter build/%_ss.lib,$(ADDITIONAL_LIBS))))

route: $(BUILD_DIR)/routed.odb

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/cts.odb $(ROUTE_TCL) flow/scripts/load_corners.tcl flow/scripts/upsize.tcl $(BALANCE_INPUTS)
	STAGE_INPUT=cts $(PNR) -exit $(ROUTE_TCL) > $(BUILD_DIR)/route.log 2>&1 || (tail -40 $(BUILD_DIR)/route.log; exit 1)

# margins of the setup and hold repair on the routed database, in ps
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN  ?= 10

eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/routed.odb flow/scripts/eco.tcl flow/scripts/upsize.tcl flow/scripts/load_corners.tcl $(BALANCE_INPUTS)
	STAGE_INPUT=routed $(PNR) -exit flow/scripts/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -40 $(BUILD_DIR)/eco.log; exit 1)

finish: $(BUILD_DIR)/final.def

$(BUILD_DIR)/final.def: $(BUILD_DIR)/eco.odb flow/scripts/finish.tcl flow/scripts/load_corners.tcl tools/gds.tcl
	STAGE_INPUT=eco $(PNR) -exit flow/scripts/finish.tcl > $(BUILD_DIR)/finish.log 2>&1 || (tail -40 $(BUILD_DIR)/finish.log; exit 1)
	$(PNR) -exit tools/gds.tcl > $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; exit 1)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$(BUILD_DIR)/final.png \
	  $(VIEWER) -exit flow/scripts/save_image.tcl > $(BUILD_DIR)/final_image.log 2>&1

# Metal-only ECO on a routed level (flow/scripts/eco_metal.tcl): ECO_EDIT, sourced, changes connections only
# (empty for none), and ECO_OUT gets the level's final files. The scratch route runs in a second session
# of the same tool.
ECO_START     ?= $(BUILD_DIR)/final.odb
ECO_START_DEF ?= $(basename $(ECO_START)).def
ECO_EDIT      ?=
ECO_OUT       ?= build/eco/$(DESIGN_NAME)

eco-metal:
	test "$(abspath $(ECO_OUT))" != "$(abspath $(BUILD_DIR))" || { echo "ECO_OUT must not be $(BUILD_DIR)"; exit 1; }
	mkdir -p $(ECO_OUT)
	BUILD_DIR=$(ECO_OUT) STAGE_INPUT=final STAGE_FILE=$(ECO_START) ECO_START_DEF=$(ECO_START_DEF) ECO_EDIT=$(ECO_EDIT) \
	  $(PNR) -exit flow/scripts/eco_metal.tcl > $(ECO_OUT)/eco_metal.log 2>&1 || (tail -40 $(ECO_OUT)/eco_metal.log; exit 1)
	BUILD_DIR=$(ECO_OUT) $(PNR) -exit tools/gds.tcl > $(ECO_OUT)/gds.log 2>&1 || (tail -20 $(ECO_OUT)/gds.log; exit 1)
	grep '^eco:' $(ECO_OUT)/eco_metal.log
	for report in eco_drc final_drc; do \
	  test ! -s $(ECO_OUT)/$$report.rpt || { echo "router markers in $(ECO_OUT)/$$report.rpt"; exit 1; }; \
	done

# timing of an extracted level in one session a corner (setup at SS, hold at FF) with the tiles' views, for
# each mode; TIMING_DIR holds its final.v and final.spef
TIMING_DIR ?= $(ECO_OUT)
eco-timing:
	for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(TIMING_DIR)/timing_$${mode}_$$corner.log; \
	  TIMING_DIR=$(TIMING_DIR) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	    $(PNR) -exit flow/scripts/eco_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  echo "$$mode mode, $$corner corner"; cat $(TIMING_DIR)/timing_$${mode}_$$corner.txt; \
	done

# global route and its repair alone, to judge a placement or tree before detailed routing
groute: $(BUILD_DIR)/cts.odb $(ROUTE_TCL) flow/scripts/load_corners.tcl
	STAGE_INPUT=cts ROUTE_GLOBAL_ONLY=1 $(PNR) -exit $(ROUTE_TCL) > $(BUILD_DIR)/groute.log 2>&1 || (tail -40 $(BUILD_DIR)/groute.log; exit 1)

congestion: $(BUILD_DIR)/placed.def flow/scripts/congestion.tcl
	$(PNR) -exit flow/scripts/congestion.tcl > $(BUILD_DIR)/congestion.log 2>&1 || (tail -20 $(BUILD_DIR)/congestion.log; exit 1)
	grep -E 'GRT-|^M[0-9] |^Total|Layer' $(BUILD_DIR)/congestion.log

# The checks judge the top in TOP_BUILD and the tile in TILE_BUILD, as the Makefile sets them. Results
# that lie in build/ for the default top go under the top's own folder for any other.
export TOP_BUILD  ?= build/drnea
export TILE_BUILD ?= build/drnea_tile
CHECK_BUILD = $(if $(filter drnea,$(DESIGN_NAME)),$(TOP_BUILD),$(TILE_BUILD))
TOP_RESULTS = $(if $(filter build/drnea,$(TOP_BUILD)),build,$(TOP_BUILD))

# flat timing of the top with the tiles' routed netlists and parasitics (of the tile alone with its own), one
# session for each mode and corner. Each session fails when its worst slack is below zero, when a pin breaks
# its slew or load limit, or when a report is missing or unparsed; every session runs, and the target then
# fails if any did.
flat_reports = $(foreach mode,func shift,$(CHECK_BUILD)/flat/$(mode)_ss_setup.rpt $(CHECK_BUILD)/flat/$(mode)_ff_hold.rpt \
                 $(CHECK_BUILD)/flat/$(mode)_ss_ports.txt $(CHECK_BUILD)/flat/$(mode)_ff_ports.txt)

flat-timing: $(CHECK_BUILD)/final.def scripts/flat_timing.tcl
	rm -rf $(CHECK_BUILD)/flat
	failed=""; \
	for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(CHECK_BUILD)/flat_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(PNR) -exit scripts/flat_timing.tcl > $$log 2>&1 || failed="$$failed $$mode:$$corner"; \
	  grep -E '^flat timing|^FIGURE|FLAT TIMING FAIL' $$log || tail -20 $$log; \
	done; \
	test -z "$$failed" || { echo "FLAT TIMING FAIL: $(DESIGN_NAME):$$failed"; exit 1; }
	for report in $(flat_reports); do \
	  test -s $$report || { echo "missing $$report"; exit 1; }; \
	done
	echo "FLAT TIMING PASS: $(DESIGN_NAME), setup at SS and hold at FF met in both modes"

# The flat timing check's bad inputs, run by hand and kept in the run record: the level's func constraints
# with the setup uncertainty of clk raised to FLAT_FAULT_SETUP ps (SS), with its hold uncertainty raised to
# FLAT_FAULT_HOLD ps (FF), and with a FLAT_FAULT_SLEW ps slew limit on every output port (SS). Each session
# must stop with the check's failure; one that passes, or stops for another reason, fails the target.
FLAT_FAULT_SETUP ?= 80
FLAT_FAULT_HOLD  ?= 25
FLAT_FAULT_SLEW  ?= 5
FLAT_FAULTS = $(CHECK_BUILD)/flat_faults

flat-timing-faults: $(CHECK_BUILD)/final.def scripts/flat_timing.tcl
	rm -rf $(FLAT_FAULTS)
	mkdir -p $(FLAT_FAULTS)
	status=0; \
	for fault in setup:ss:"set_clock_uncertainty -setup $(FLAT_FAULT_SETUP) [get_clocks clk]" \
	             hold:ff:"set_clock_uncertainty -hold $(FLAT_FAULT_HOLD) [get_clocks clk]" \
	             slew:ss:"set_max_transition $(FLAT_FAULT_SLEW) [all_outputs]"; do \
	  name=$${fault%%:*}; rest=$${fault#*:}; corner=$${rest%%:*}; line=$${rest#*:}; \
	  { cat constraints/$(DESIGN_NAME).func.sdc; echo "$$line"; } > $(FLAT_FAULTS)/$$name.sdc; \
	  log=$(FLAT_FAULTS)/$$name.log; \
	  echo "flat timing bad input $$name: $$line"; \
	  if FLAT_MODE=func FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_FAULTS)/$$name.sdc FLAT_OUT=$(FLAT_FAULTS)/$$name \
	       $(PNR) -exit scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "flat timing bad input $$name passed the check"; status=1; \
	  elif grep -h 'FLAT TIMING FAIL' $$log; then :; \
	  else tail -5 $$log; echo "flat timing bad input $$name stopped for another cause"; status=1; fi; \
	done; \
	exit $$status

# the level's hand-off views in a chip-level session of the open timer, one for each mode and corner, and the
# flat run's port slack under the hand-off constraints, whose reference registers are sign-off's
INTEGRATION_STA = openroad
HANDOFF_DIR ?= $(TOP_RESULTS)/handoff
CHECK_DIR   ?= $(TOP_RESULTS)/view_check

view-check: $(CHECK_BUILD)/final.def scripts/view_check.tcl scripts/port_groups.tcl scripts/flat_timing.tcl
	rm -rf $(CHECK_DIR)/$(DESIGN_NAME)
	mkdir -p $(CHECK_DIR)/$(DESIGN_NAME)
	for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(CHECK_DIR)/$(DESIGN_NAME)/$${mode}_$$corner; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME).$$mode.sdc \
	    FLAT_OUT=$(CHECK_DIR)/$(DESIGN_NAME)/flat $(PNR) -exit scripts/flat_timing.tcl > $${log}_flat.log 2>&1 \
	    || { tail -20 $${log}_flat.log; exit 1; }; \
	  grep '^flat timing: reads' $${log}_flat.log; \
	  CHECK_LEVEL=$(DESIGN_NAME) CHECK_MODE=$$mode CHECK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    CHECK_DIR=$(CHECK_DIR)/$(DESIGN_NAME) $(INTEGRATION_STA) -no_splash -exit scripts/view_check.tcl > $$log.log 2>&1 \
	    || { tail -20 $$log.log; exit 1; }; \
	  grep '^view check' $$log.log; \
	done

# equivalence of the placed netlist with the RTL, with scan held off; memories are their library cells and
# hardened blocks black boxes
EQUIV_DIR = $(BUILD_DIR)/equiv
export EQUIV_THREADS = $(NUM_CORES)
EQUIV_LIBS = $(foreach lib,$(LIB_FILES),$(EQUIV_DIR)/in/$(notdir $(basename $(lib))))

equiv: $(EQUIV_DIR)/pass

$(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.def flow/scripts/placed_netlist.tcl
	$(PNR) -exit flow/scripts/placed_netlist.tcl > $(BUILD_DIR)/placed_netlist.log 2>&1 || (tail -20 $(BUILD_DIR)/placed_netlist.log; exit 1)

$(EQUIV_DIR)/pass: $(BUILD_DIR)/placed.v $(VERILOG_FILES) tools/equiv.sh
	rm -rf $(EQUIV_DIR) $(EQUIV_DIR).pass
	bash tools/equiv.sh $(DESIGN_NAME) $(BUILD_DIR) $(EQUIV_DIR) "$(LIB_FILES)" "$(VERILOG_FILES)" "$(MACRO_LIB_FILES)" "$(BLOCKS)"

# clock arrivals, skew and insertion delay of the level, flat at the top, and on the paths across the
# tiles' ports
clock-report: $(CHECK_BUILD)/final.def scripts/clock_report.tcl
	status=0; $(PNR) -exit scripts/clock_report.tcl > $(CHECK_BUILD)/clock_report.log 2>&1 || status=1; \
	grep -E '^FIGURE|^clock report|PASS' $(CHECK_BUILD)/clock_report.log; \
	if [ $$status -ne 0 ]; then tail -5 $(CHECK_BUILD)/clock_report.log; fi; exit $$status

# the top's censuses for a run record: hold buffers by class and stage, clock arrivals at SS and FF, and flops by
# gating; CENSUS_BUILD holds the build's drnea/ and drnea_tile/, CENSUS_OUT is the prefix of the tables
CENSUS_BUILD ?= build
CENSUS_LABEL ?= the build in $(CENSUS_BUILD)
CENSUS_OUT   ?= $(CENSUS_BUILD)/census/r
census:
	mkdir -p $(dir $(CENSUS_OUT))
	TIMER="$(PNR)" python3 scripts/hold_census.py $(CENSUS_BUILD) --label "$(CENSUS_LABEL)" \
	  --work $(CENSUS_BUILD)/census/hold --out $(CENSUS_OUT)
	TIMER="$(PNR)" python3 scripts/top_arrivals.py $(CENSUS_BUILD) --label "$(CENSUS_LABEL)" \
	  --work $(CENSUS_BUILD)/census/arrivals --out $(CENSUS_OUT)
	python3 scripts/power_census.py flops $(CENSUS_BUILD) --label "$(CENSUS_LABEL)" --prefix $(CENSUS_OUT)_top

# power of the level's spare cells against its own, on the routed layout at SS
spare-cost: $(BUILD_DIR)/final.def scripts/spare_cost.tcl
	$(PNR) -exit scripts/spare_cost.tcl > $(BUILD_DIR)/spare_cost.log 2>&1 || { tail -5 $(BUILD_DIR)/spare_cost.log; exit 1; }
	grep -E '^spare cost|^FIGURE' $(BUILD_DIR)/spare_cost.log

# the level's final layout with its spare cells marked, and the wires of the nets in SPARE_NETS, if given.
# It draws the final DEF that BUILD_DIR holds and remakes nothing: an ECO's folder holds a synthesized netlist
# but no stages, and a rule on final.def would place and route that netlist over the ECO's layout.
SPARE_SCALE ?= 0.5
spare-picture: flow/scripts/spare_map.py
	test -s $(BUILD_DIR)/final.def || { echo "spare picture: no $(BUILD_DIR)/final.def"; exit 1; }
	python3 flow/scripts/spare_map.py $(BUILD_DIR)/final.def $(SPARE_PNG) $(SPARE_SCALE) \
	  $(if $(SPARE_NETS),--nets $(SPARE_NETS)) $(if $(SPARE_CELLS),--spares $(SPARE_CELLS)) $(SC_LEF_FILES) $(ADDITIONAL_LEFS)
