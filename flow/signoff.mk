# Whole sign-off: every level from the checkout to GDS, the sign-off command
# at each level, then the project's own checks, the hand-off views and the
# metal-only change stage's base check on the top. Every step runs even when
# one before it failed, and the target fails if any did.

.PHONY: signoff

SIGNOFF_STEPS := \
    rot_tile-final rot_tile-views rot_tile-pins rot_tile-signoff rot_tile-check \
    baffin_doa-final baffin_doa-pins baffin_doa-check baffin_doa-signoff \
    rot_tile-equivalence baffin_doa-equivalence four-state clock-gating \
    tile-clock-compare tile-clock-compare-selftest tile-clock-check tile-clock-check-selftest tile-clock-check-faults \
    tile-clock-check-netlists scan-entry scan-entry-selftest netlist-compare netlist-compare-selftest \
    rot_tile-scan-shift baffin_doa-scan-shift rot_tile-spares baffin_doa-spares spares-selftest \
    flat-timing slew-check slew-check-selftest fill-check rot_tile-density fill-timing fill-slew-check power-ratios \
    power-split handoff \
    eco-base-selftest-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step VERIFY_TILE_STITCHED=12_final VERIFY_TOP_STITCHED=6_final \
	        || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The kit's extra DRC rules on the top's final GDS. The top's sign-off leaves them
# out, as the sign-off command allows for a design of its size; this target runs
# them once, alone, from a copy of the top's configuration with the extra rules
# on. It takes over an hour on one core.
.PHONY: baffin_doa-drc-extra
DRC_EXTRA_DIR := build/signoff/baffin_doa_drc_extra
baffin_doa-drc-extra: $(TOP_BUILD)/6_final.gds
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '/^design = /i name = "baffin_doa"' \
	    signoff/baffin_doa.toml > build/signoff/baffin_doa_drc_extra.toml
	grep -q '^extra_rules = true' build/signoff/baffin_doa_drc_extra.toml
	signoff run build/signoff/baffin_doa_drc_extra.toml --only drc --out $(DRC_EXTRA_DIR) -v

# The kit's density rules on the top's final GDS alone, from the top's configuration, which runs them
.PHONY: baffin_doa-density
DENSITY_DIR := build/signoff/baffin_doa_density
baffin_doa-density: $(TOP_BUILD)/6_final.gds
	mkdir -p build/signoff
	grep -q '^density = true' signoff/baffin_doa.toml
	signoff run signoff/baffin_doa.toml --only drc --out $(DENSITY_DIR) -v

# The same for the tile, whose configuration has no [decks] table: the copy
# gets one with the extra rules on.
.PHONY: rot_tile-drc-extra
TILE_DRC_EXTRA_DIR := build/signoff/rot_tile_drc_extra
rot_tile-drc-extra: $(TILE_BUILD)/6_final.gds
	mkdir -p build/signoff
	! grep -q '^\[decks\]' signoff/rot_tile.toml
	sed -e '/^design = /i name = "rot_tile"' signoff/rot_tile.toml > build/signoff/rot_tile_drc_extra.toml
	printf '\n[decks]\nextra_rules = true\n' >> build/signoff/rot_tile_drc_extra.toml
	signoff validate build/signoff/rot_tile_drc_extra.toml
	signoff run build/signoff/rot_tile_drc_extra.toml --only drc --out $(TILE_DRC_EXTRA_DIR) -v

# The kit's antenna deck made stricter: a gate counts as protected only by a
# diode on its own net, and no net that only a higher metal joins to a driver
# is passed. The deck is written at run time from the kit's own and kept in the
# build folder. The sign-off command runs the kit's deck unchanged; this target
# runs the stricter copy once on the top's final GDS (tiles included). KLayout
# exits 0 even when it cannot write its report, so only the report's count
# decides.
.PHONY: baffin_doa-antenna-strict antenna-strict-selftest
ANTENNA_STRICT_DIR := build/signoff/antenna_strict
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4

$(ANTENNA_STRICT_DIR)/strict.drc: $(KIT_DRC_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var =>' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(" $@.new
	grep -q "^script_dir = '$(KIT_DRC_DECKS)'" $@.new
	mv $@.new $@

baffin_doa-antenna-strict: $(TOP_BUILD)/6_final.gds $(ANTENNA_STRICT_DIR)/strict.drc
	klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc -rd input=$(abspath $(TOP_BUILD)/6_final.gds) -rd topcell=baffin_doa \
	    -rd report=$(abspath $(ANTENNA_STRICT_DIR))/baffin_doa.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_STRICT_DIR)/baffin_doa.log 2>&1
	$(PYTHON) verify/antenna/antenna_report.py $(ANTENNA_STRICT_DIR)/baffin_doa.lyrdb

# The same deck and count on a gate with a long wire and no diode must fail.
antenna-strict-selftest: $(ANTENNA_STRICT_DIR)/strict.drc
	$(PYTHON) verify/antenna/make_bad_gds.py $(ANTENNA_STRICT_DIR)/bad.gds
	klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_STRICT_DIR))/bad.gds -rd topcell=bad \
	    -rd report=$(abspath $(ANTENNA_STRICT_DIR))/bad.lyrdb -rd threads=1 > $(ANTENNA_STRICT_DIR)/bad.log 2>&1
	! $(PYTHON) verify/antenna/antenna_report.py $(ANTENNA_STRICT_DIR)/bad.lyrdb > $(ANTENNA_STRICT_DIR)/bad.txt
	cat $(ANTENNA_STRICT_DIR)/bad.txt
	grep -q '^FAIL antenna: [1-9][0-9]* markers' $(ANTENNA_STRICT_DIR)/bad.txt
	@echo "antenna-strict-selftest: the check failed on the damaged layout, as it must"

# Fill of both levels: every fill shape keeps its setback from the level's outline, and each layer that the level
# fills holds some. The self-test moves one Metal2 fill shape of the tile to its edge, where the check must fail.
.PHONY: fill-check rot_tile-fill-check baffin_doa-fill-check fill-setback-selftest
FILL_CHECK_DIR := build/checks/fill
SETBACK_CHECK = $(PYTHON) verify/fill/check_setback.py
fill-check: rot_tile-fill-check baffin_doa-fill-check fill-setback-selftest

rot_tile-fill-check: $(TILE_BUILD)/6_final.gds
	@mkdir -p $(FILL_CHECK_DIR)
	$(SETBACK_CHECK) $< --def $(TILE_BUILD)/6_final.def --top rot_tile --expect Metal1,Metal2,Metal3,Metal4 \
	    > $(FILL_CHECK_DIR)/rot_tile.txt || { cat $(FILL_CHECK_DIR)/rot_tile.txt; exit 1; }
	@tail -1 $(FILL_CHECK_DIR)/rot_tile.txt

baffin_doa-fill-check: $(TOP_BUILD)/6_final.gds
	@mkdir -p $(FILL_CHECK_DIR)
	$(SETBACK_CHECK) $< --def $(TOP_BUILD)/6_final.def --top baffin_doa \
	    --expect Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 \
	    > $(FILL_CHECK_DIR)/baffin_doa.txt || { cat $(FILL_CHECK_DIR)/baffin_doa.txt; exit 1; }
	@tail -1 $(FILL_CHECK_DIR)/baffin_doa.txt

fill-setback-selftest: $(TILE_BUILD)/6_final.gds
	@mkdir -p $(FILL_CHECK_DIR)
	$(PYTHON) verify/fill/move_fill.py $< $(FILL_CHECK_DIR)/edge.gds --top rot_tile --layer 10 --to-edge 0.1
	! $(SETBACK_CHECK) $(FILL_CHECK_DIR)/edge.gds --def $(TILE_BUILD)/6_final.def --top rot_tile \
	    --expect Metal1,Metal2,Metal3,Metal4 > $(FILL_CHECK_DIR)/edge.txt
	grep '^FAIL setback Metal2' $(FILL_CHECK_DIR)/edge.txt
	@echo "fill-setback-selftest: the check failed on a fill shape moved to the tile's edge, as it must"

# The tile's own densities, from the kit's density rules run alone on its GDS. The tile leaves Metal5 and the top
# metals to the top, and its Metal2 to Metal4 are judged within the top's windows, so the rules' verdict here is
# recorded, not required; the run must give every layer's figure.
.PHONY: rot_tile-density
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
TILE_DENSITY_DIR := build/checks/fill/rot_tile_density
DENSITY_THREADS := 2
rot_tile-density: $(TILE_BUILD)/6_final.gds
	@rm -rf $(TILE_DENSITY_DIR) && mkdir -p $(TILE_DENSITY_DIR)
	-$(PYTHON) $(KIT_DRC_RUNNER) --path=$(abspath $<) --topcell=rot_tile --density_only \
	    --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(TILE_DENSITY_DIR))/run > $(TILE_DENSITY_DIR)/run.log 2>&1
	@grep -ah 'Density % = ' $(TILE_DENSITY_DIR)/run/*_density.log | sed 's/.*: //' > $(TILE_DENSITY_DIR)/densities.txt
	@for layer in Activ GatPoly Metal1 Metal2 Metal3 Metal4; do \
	    grep -q "^$$layer *Density" $(TILE_DENSITY_DIR)/densities.txt || { echo "rot_tile-density: no figure for $$layer"; exit 1; }; \
	done
	@cat $(TILE_DENSITY_DIR)/densities.txt
	@grep -a 'Violated rules' $(TILE_DENSITY_DIR)/run.log | sed 's/.*| //' || echo 'no density rule broken'
