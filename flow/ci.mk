# Checks run on every landing

.PHONY: ci ci-model ci-function-top ci-function-tile ci-tile-clocks ci-scan-entry ci-tile-flow ci-equivalence ci-early ci-early-top \
    ci-netlists ci-top-floorplan ci-antenna ci-spares

SIGNOFF_OUT := build/signoff

ci: ci-model ci-function-top ci-function-tile ci-tile-clocks ci-scan-entry ci-tile-flow ci-equivalence ci-early ci-netlists \
    ci-top-floorplan ci-antenna ci-spares

# reference model and the generated cases
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# testbench, coverage and mutants at both levels
ci-function-top:
	signoff run signoff/baffin_doa.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci_baffin_doa

ci-function-tile:
	signoff run signoff/rot_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci_rot_tile

# the tiles' clock gates: ports and unit clock enables against release 2.1, and the bound check, each seen to
# fail on a faulty copy
ci-tile-clocks: tile-clock-compare tile-clock-compare-selftest tile-clock-check tile-clock-check-selftest

# scan test entered with work in flight, and the run failing on release 2.2's RTL
ci-scan-entry: scan-entry scan-entry-selftest

# the tile through placement: constraints, placement and supplies, floorplan and scan targets
ci-tile-flow: rot_tile-gate rot_tile-check

# the tile's placed netlists against the RTL
ci-equivalence: rot_tile-equivalence

ci-early: $(TILE_BUILD)/7_detail_place.def ci-early-top
	signoff run signoff/rot_tile.toml --early $(TILE_BUILD)/7_detail_place.def --out $(SIGNOFF_OUT)/early_rot_tile

# The top's constraints are timed against the tile's views at every corner.
ci-early-top: rot_tile-views $(TOP_BUILD)/1_synth.v
	signoff run signoff/baffin_doa.toml --early $(TOP_BUILD)/1_synth.v --out $(SIGNOFF_OUT)/early_baffin_doa

# both levels' synthesized netlists against release 2.2's, and the comparison failing against 2.1's
ci-netlists: rot_tile-views $(TOP_BUILD)/1_synth.v
	$(MAKE) --no-print-directory netlist-compare netlist-compare-selftest

# the top's floorplan and scan targets on its placed layout
ci-top-floorplan: baffin_doa-check

# the stricter antenna deck and its count fail on a gate with a long wire
ci-antenna: antenna-strict-selftest

# the tile's spare groups on its placed layout, and the check failing with one left out
ci-spares:
	$(MAKE) --no-print-directory rot_tile-spares spares-selftest SPARES_TILE_STAGE=7_detail_place
