# Whole sign-off: every level from the checkout to GDS, the sign-off command
# at each level, then the project's own checks. Every step runs even when one
# before it failed, and the target fails if any did.

.PHONY: signoff

SIGNOFF_STEPS := \
    rot_tile-final rot_tile-views rot_tile-pins rot_tile-signoff rot_tile-check \
    baffin_doa-final baffin_doa-check baffin_doa-signoff \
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
