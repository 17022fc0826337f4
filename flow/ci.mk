# Checks run on every landing

.PHONY: ci ci-model ci-function-top ci-function-tile ci-tile-flow ci-early

SIGNOFF_OUT := build/signoff

ci: ci-model ci-function-top ci-function-tile ci-tile-flow ci-early

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

ci-function-top:
	signoff run signoff/baffin_doa.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/ci_baffin_doa

ci-function-tile:
	signoff run signoff/rot_tile.toml --only lock,design,bench -j 8 --out $(SIGNOFF_OUT)/ci_rot_tile

ci-tile-flow: rot_tile-check

ci-early:
	signoff run signoff/rot_tile.toml --early $(TILE_BUILD)/7_detail_place.def --out $(SIGNOFF_OUT)/early_rot_tile

ci-tile-flow: baffin_doa-check

ci-early: ci-early-top

.PHONY: ci-early-top
ci-early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/baffin_doa.toml --early $< --out $(SIGNOFF_OUT)/early_baffin_doa
