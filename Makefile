LEVEL_MAKE = $(MAKE) -f tools/flow.mk

.PHONY: synth-tile place-tile route-tile gds-tile views-tile signoff-tile synth-top place-top route-top gds-top views-top handoff view-check layout-picture placement-pictures spare-pictures \
        flat-timing signoff-top signoff

synth-tile:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk synth

place-tile: synth-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk place

route-tile: place-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk route

gds-tile: route-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk finish

synth-top:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk synth

views-tile: gds-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk views

SIGNOFF_JOBS ?= 8
signoff-tile: views-tile
	signoff run signoff/drnea_tile.toml --out build/signoff_tile -j $(SIGNOFF_JOBS) --record

place-top: synth-top views-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk place

route-top: place-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk route

gds-top: route-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk finish

views-top: gds-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk views

# The own checks and the hand-off judge the top in TOP_BUILD and the tile in TILE_BUILD. Any other top is
# judged as it stands, without the layout targets, and the results that lie in build/ for the default top
# go under its own folder.
export TOP_BUILD ?= build/drnea
export TILE_BUILD ?= build/drnea_tile
TOP_RESULTS = $(if $(filter build/drnea,$(TOP_BUILD)),build,$(TOP_BUILD))
default_layout = $(if $(and $(filter build/drnea,$(TOP_BUILD)),$(filter build/drnea_tile,$(TILE_BUILD))),$(1))

# the hand-off views of both levels, with a manifest, in one folder
handoff: $(call default_layout,views-tile views-top)
	python3 scripts/handoff.py $(TOP_RESULTS)/handoff

# the hand-off views read as integration would, in a chip-level session, against the flat run's port timing;
# HANDOFF_DIR and CHECK_DIR point it at other views
CHECK_DIR ?= $(TOP_RESULTS)/view_check
view-check: handoff
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk view-check
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk view-check
	python3 scripts/view_compare.py $(CHECK_DIR) --rst $(CHECK_DIR)/comparison.rst

# the README's picture of the top, from its final DEF
layout-picture: gds-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk image-final IMAGE_PNG=runs/layout.png IMAGE_WIDTH=900

# the placement pictures of the run records, without the power grid: the top in 2.16 um bins, the tile in
# 1.08 um bins
placement-pictures: gds-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk density-picture DENSITY_PNG=runs/placement_top.png
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk density-picture DENSITY_PNG=runs/placement_tile.png DENSITY_BIN=1.08

# the run records' pictures of both levels with their spare cells, from the final DEFs
spare-pictures: gds-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk spare-picture SPARE_PNG=runs/spares_top.png SPARE_SCALE=0.5
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk spare-picture SPARE_PNG=runs/spares_tile.png SPARE_SCALE=0.15

# the top's censuses of hold buffers, clock arrivals and gated flops for a run record; CENSUS_BUILD names
# another build folder, CENSUS_OUT the prefix of the tables
.PHONY: census
census:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk census

# flat timing of each level; both run, and the target fails if either fails
flat-timing: $(call default_layout,gds-top)
	status=0; \
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk flat-timing || status=1; \
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk flat-timing || status=1; \
	exit $$status

# the flat timing check on its bad inputs, at each level; passes when every one of them fails the check
.PHONY: flat-timing-faults
flat-timing-faults: $(call default_layout,gds-top)
	status=0; \
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk flat-timing-faults || status=1; \
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk flat-timing-faults || status=1; \
	exit $$status

signoff-top: gds-top
	signoff run signoff/drnea.toml --out build/signoff_top -j $(SIGNOFF_JOBS) --record

# one whole sign-off at a time: the tile's first, then the top's, then flat timing and the project's own
# checks, which both run when either fails (-k); the commit that builds the layouts goes to
# build/built_at.txt for the hand-off manifest
signoff: built-at
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) -k flat-timing checks
	$(MAKE) signoff-eco
	$(MAKE) checks-eco

.PHONY: built-at
built-at:
	mkdir -p build
	if [ -z "$$(git status --porcelain)" ]; then state=clean; else state="with uncommitted changes"; fi; \
	echo "commit $$(git rev-parse HEAD) ($$state)" > build/built_at.txt

# the release bars on what make signoff built and recorded, one level at a time, then the hand-off views
.PHONY: release
release:
	signoff run signoff/drnea_tile.toml --out build/release_tile -j $(SIGNOFF_JOBS) --release
	signoff run signoff/drnea.toml --out build/release_top -j $(SIGNOFF_JOBS) --release
	signoff run signoff/drnea_eco.toml --out build/release_eco -j $(SIGNOFF_JOBS) --release
	$(MAKE) views-eco
	$(MAKE) handoff TOP_BUILD=$(ECO_TOP)
	$(MAKE) view-check TOP_BUILD=$(ECO_TOP)

# The project's own checks of what the sign-off command does not measure. Each one judges what is in
# TOP_BUILD and TILE_BUILD and writes its log to build/checks/ (for another top to checks/ in its folder),
# every level of a check runs even when another fails, and the target fails if any of them fails.
OWN_CHECKS = floorplan-tile floorplan-top shares reset-xsim lane-report clock-report scan-flush idle-power
.PHONY: checks $(OWN_CHECKS)
checks:
	@mkdir -p $(TOP_RESULTS)/checks; failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(TOP_RESULTS)/checks/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -h '^FIGURE' $(TOP_RESULTS)/checks/$$check.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# the placed and the final layout of each level, and the spare targets' bad inputs on the final one
floorplan-tile:
	status=0; \
	python3 scripts/check_floorplan.py flow/drnea_tile/targets.toml --def $(TILE_BUILD)/placed.def || status=1; \
	python3 scripts/check_floorplan.py flow/drnea_tile/targets.toml --def $(TILE_BUILD)/final.def || status=1; \
	python3 scripts/spare_faults.py flow/drnea_tile/targets.toml $(TILE_BUILD)/final.def $(TILE_BUILD)/spare_faults || status=1; \
	exit $$status

# An ECO top (SPARES_IN_USE names the spares that its edit took) has no placement of its own: its final
# layout is checked against the base's floorplan, with those spares out of the tie and open-output rules.
SPARES_IN_USE ?=
floorplan-top:
	status=0; \
	if [ -n "$(SPARES_IN_USE)" ]; then \
	  python3 scripts/check_floorplan.py flow/drnea/targets.toml --def $(TOP_BUILD)/final.def \
	    --floorplan-def build/drnea/floorplan.def --spares-in-use $(SPARES_IN_USE) || status=1; \
	else \
	  python3 scripts/check_floorplan.py flow/drnea/targets.toml --def $(TOP_BUILD)/placed.def || status=1; \
	  python3 scripts/check_floorplan.py flow/drnea/targets.toml --def $(TOP_BUILD)/final.def || status=1; \
	  python3 scripts/spare_faults.py flow/drnea/targets.toml $(TOP_BUILD)/final.def $(TOP_BUILD)/spare_faults || status=1; \
	fi; \
	exit $$status

shares:
	status=0; \
	python3 scripts/cell_shares.py drnea_tile || status=1; \
	python3 scripts/cell_shares.py drnea || status=1; \
	exit $$status

reset-xsim:
	status=0; \
	tools/reset_xsim.sh drnea_tile || status=1; \
	tools/reset_xsim.sh drnea || status=1; \
	exit $$status

lane-report:
	status=0; \
	python3 scripts/lane_report.py drnea_tile || status=1; \
	python3 scripts/lane_report.py drnea || status=1; \
	exit $$status

clock-report:
	status=0; \
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk clock-report || status=1; \
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk clock-report || status=1; \
	exit $$status

scan-flush:
	status=0; \
	tools/scan_flush.sh drnea_tile || status=1; \
	tools/scan_flush.sh drnea || status=1; \
	sh scripts/scan_shift.sh tile || status=1; \
	exit $$status

idle-power:
	bash scripts/idle_power.sh

# the test command of every landing: bench, coverage and mutants, the unit benches, the tile through global
# placement with its equivalence to the RTL, the early sign-off of both levels, the floorplan targets, and
# the bench on release 1.4's patched copy, so that the patches keep applying and the patched bench passing.
# The bench run, the unit runner and the layout steps share no files and go side by side
# (scripts/ci_parts.sh), the tile's steps one after another as before. A part that waits for another runs
# only once that one passed. The job counts are fixed so that times repeat: three cores for the bench run
# and four jobs for the unit runner, which has the most work, with the short layout steps beside them.
CI_BENCH_JOBS ?= 3
CI_UNIT_JOBS ?= 4
CI_EARLY_JOBS ?= 2
CI_ECO_JOBS ?= 2
.PHONY: ci model unit
ci:
	scripts/ci_parts.sh build/ci \
	  bench "" "signoff run signoff/drnea.toml --only lock,design,bench,coverage,mutants --out build/ci/bench -j $(CI_BENCH_JOBS)" \
	  unit "" "$(MAKE) --no-print-directory unit UNIT_JOBS=$(CI_UNIT_JOBS)" \
	  place-tile "" "$(MAKE) --no-print-directory place-tile" \
	  equiv place-tile "$(LEVEL_MAKE) --no-print-directory DESIGN_CONFIG=flow/drnea_tile/config.mk equiv" \
	  early-tile equiv \
	    "signoff run signoff/drnea_tile.toml --early build/drnea_tile/placed.def --out build/ci/early_tile -j $(CI_EARLY_JOBS)" \
	  floorplan early-tile "python3 scripts/check_floorplan.py flow/drnea_tile/targets.toml" \
	  views-tile floorplan "$(MAKE) --no-print-directory views-tile" \
	  synth-top "" "$(MAKE) --no-print-directory synth-top" \
	  early-top "views-tile synth-top" \
	    "signoff run signoff/drnea.toml --early build/drnea/synth.v --out build/ci/early_top -j $(CI_EARLY_JOBS)" \
	  eco-src "" "$(MAKE) --no-print-directory eco-src" \
	  eco-bench eco-src "signoff run signoff/drnea_eco.toml --only lock,design,bench --out build/ci/eco_bench -j $(CI_ECO_JOBS)"

# lint and parse of every unit, and every unit bench with its bad-input runs and hand mutants, UNIT_JOBS
# of them at a time
UNIT_JOBS ?= 6
unit:
	UNIT_JOBS=$(UNIT_JOBS) tb/unit/run_units.sh

# the reference model's own checks, the microprogram and the test vectors
model:
	python3 model/selftest.py
	python3 model/ucode.py
	python3 model/make_cases.py
	git diff --exit-code rtl/drnea_ucode_pkg.sv tests/cases

# Release 1.4's change as patches of the frozen tree (eco/series), applied to a copy in build/eco/src. The
# bench, the register-block unit bench and synthesis run on the copy; the tile's views stay those of
# build/drnea_tile.
ECO_SRC ?= build/eco/src
ECO_BENCH_JOBS ?= 3
ECO_UNIT_JOBS ?= 2
ECO_RTL = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
            $(ECO_SRC)/designs/drnea.json
.PHONY: eco-src eco-unit eco-bench eco-synth
eco-src:
	python3 scripts/eco_src.py --out $(ECO_SRC)

eco-unit: eco-src
	cd $(ECO_SRC) && UNIT_JOBS=$(ECO_UNIT_JOBS) tb/unit/run_units.sh lint io io_mutants

eco-bench: eco-src
	signoff run signoff/drnea_eco.toml --only lock,design,bench --out build/ci/eco_bench -j $(ECO_BENCH_JOBS)

# the top's synthesis script and settings on the copy's RTL, in the order of the copy's design file
eco-synth: eco-src
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk BUILD_DIR=build/eco/drnea VERILOG_FILES="$$($(ECO_RTL))" synth

# eco-layout, eco-null: the metal-only ECO of the routed top, with ECO_EDIT (release 1.4's change by default,
# flow/drnea/eco/relink_scan.tcl the test edit of r22) into build/eco/drnea and with no edit
# into build/eco_null/drnea, each timed after extraction; the thread count is fixed so that runs repeat
ECO_EDIT  ?= flow/drnea/eco/saturated.tcl
ECO_CORES ?= 3
.PHONY: eco-layout eco-null
eco-layout:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk NUM_CORES=$(ECO_CORES) ECO_EDIT=$(ECO_EDIT) ECO_OUT=build/eco/drnea eco-metal eco-timing

eco-null:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk NUM_CORES=$(ECO_CORES) ECO_EDIT= ECO_OUT=build/eco_null/drnea eco-metal eco-timing

# Release 1.4: the ECO of release 1.3's routed top into ECO_TOP, the null ECO beside it (byte for byte the
# base), the sign-off of the ECO, the own checks on the ECO top with 1.3's tiles, and its views
ECO_TOP = build/eco/drnea
ECO_CHECKS = floorplan-top shares reset-xsim clock-report scan-flush idle-power
.PHONY: eco signoff-eco checks-eco views-eco
eco: gds-top
	$(MAKE) eco-src eco-unit eco-synth
	$(MAKE) eco-layout eco-null
	for file in final.def final.v final.spef final.gds; do \
	  cmp build/eco_null/drnea/$$file build/drnea/$$file || { echo "the null ECO changed $$file"; exit 1; }; \
	done
	if [ -z "$$(git status --porcelain)" ]; then state=clean; else state="with uncommitted changes"; fi; \
	{ echo "commit $$(git rev-parse HEAD) ($$state)"; sed 's/^/base: /' build/built_at.txt; } > $(dir $(ECO_TOP))built_at.txt

signoff-eco: eco
	signoff run signoff/drnea_eco.toml --out build/signoff_eco -j $(SIGNOFF_JOBS) --record

checks-eco:
	$(MAKE) -k flat-timing checks TOP_BUILD=$(ECO_TOP) SPARES_IN_USE=$(ECO_TOP)/spares_in_use.txt OWN_CHECKS="$(ECO_CHECKS)"

# The ECO folder's final.def has no rule of its own: -o keeps the flow from remaking it from a placement.
views-eco:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk BUILD_DIR=$(ECO_TOP) -o $(ECO_TOP)/final.def views
