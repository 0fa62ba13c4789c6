LEVEL_MAKE = $(MAKE) -f tools/flow.mk

.PHONY: synth-tile place-tile route-tile gds-tile views-tile signoff-tile synth-top place-top route-top gds-top \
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

signoff-tile: views-tile
	signoff run signoff/drnea_tile.toml --out build/signoff_tile -j 8

place-top: synth-top views-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk place

route-top: place-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk route

gds-top: route-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk finish

flat-timing: gds-top
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk flat-timing

signoff-top: gds-top
	signoff run signoff/drnea.toml --out build/signoff_top -j 8

# one whole sign-off at a time: the tile's first, then the top's
signoff: signoff-tile
	$(MAKE) signoff-top

# the test command of every landing: bench and mutants, the tile through global placement with its
# equivalence to the RTL, the early sign-off of both levels and the floorplan targets
.PHONY: ci model
ci:
	signoff run signoff/drnea.toml --only lock,design,bench,mutants --out build/ci/bench
	$(MAKE) place-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk equiv
	signoff run signoff/drnea_tile.toml --early build/drnea_tile/placed.def --out build/ci/early_tile
	python3 scripts/check_floorplan.py flow/drnea_tile/targets.toml
	$(MAKE) views-tile synth-top
	signoff run signoff/drnea.toml --early build/drnea/synth.v --out build/ci/early_top

# the reference model's own checks, the microprogram and the test vectors
model:
	python3 model/selftest.py
	python3 model/ucode.py
	python3 model/make_cases.py
	git diff --exit-code rtl/drnea_ucode_pkg.sv tests/cases
