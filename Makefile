LEVEL_MAKE = $(MAKE) -f tools/flow.mk

.PHONY: synth-tile place-tile views-tile synth-top place-top signoff

synth-tile:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk synth

place-tile: synth-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk place

synth-top:
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk synth

views-tile: place-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea_tile/config.mk views

place-top: synth-top views-tile
	$(LEVEL_MAKE) DESIGN_CONFIG=flow/drnea/config.mk place

signoff: place-top
	@echo "signoff: routing and final views are not in the flow yet" >&2
	@false
