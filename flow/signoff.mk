# Whole sign-off: every level from the checkout to GDS, the sign-off command
# at each level, then the project's own checks. Every step runs even when one
# before it failed, and the target fails if any did.

.PHONY: signoff

SIGNOFF_STEPS := \
    rot_tile-final rot_tile-views rot_tile-pins rot_tile-signoff rot_tile-check \
    baffin_doa-final baffin_doa-pins baffin_doa-check baffin_doa-signoff \
    rot_tile-equivalence baffin_doa-equivalence four-state clock-gating \
    rot_tile-scan-shift baffin_doa-scan-shift flat-timing power-ratios handoff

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
