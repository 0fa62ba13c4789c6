LEVEL_MAKE = $(MAKE) -f tools/flow.mk

.PHONY: synth-tile place-tile route-tile gds-tile views-tile signoff-tile synth-top place-top signoff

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

signoff: place-top
	@echo "signoff: routing and final views are not in the flow yet" >&2
	@false
