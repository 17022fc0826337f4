# Views of the top for integration

.PHONY: handoff handoff-views handoff-check

HANDOFF_DIR ?= build/handoff
# The top build that the views are made from. Pointing this at a copy elsewhere leaves the copy as it is, since no
# rule of the flow matches its files.
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := baffin_doa.gds baffin_doa.lef baffin_doa.v \
    $(foreach corner,$(HANDOFF_CORNERS),baffin_doa_$(corner).lib baffin_doa_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),baffin_doa_$(mode).sdc)

handoff: handoff-views handoff-check

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "$(HANDOFF_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	@echo 'handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)'

# $(call handoff_require,FILES) fails on the first file that is missing or empty
handoff_require = for file in $(1); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

# Constraints of each mode
# The views leave the drivers out, so that no arc counts the port's driving cell.
$(HANDOFF_DIR)/baffin_doa_%.sdc: constraints/baffin_doa/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@
	@$(call handoff_require,$@)

# Timing models, parasitics, netlist and written abstract
# One session a corner, logged beside the views, on sign-off's RC corners (flow/common/parasitics.tcl).
handoff_session = $(TOP_STAGE_ENV) STAGE_DIR=$(HANDOFF_TOP) HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_SDC=$(HANDOFF_DIR)/baffin_doa_func.sdc RCX_RULES=$(TOP_RCX_RULES) \
    $(PNR) $(HANDOFF_DIR)/logs/handoff_$(1).log $(TOP_FLOW)/handoff.tcl > /dev/null \
    || { tail -20 $(HANDOFF_DIR)/logs/handoff_$(1).log; exit 1; }

$(HANDOFF_DIR)/baffin_doa_slow.lib $(HANDOFF_DIR)/baffin_doa_slow.spef $(HANDOFF_DIR)/baffin_doa_written.lef \
    $(HANDOFF_DIR)/baffin_doa.v &: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_DIR)/baffin_doa_func.sdc $(TOP_FLOW)/handoff.tcl \
        flow/common/parasitics.tcl flow/handoff.mk
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo 'handoff: slow corner'
	@rm -f $(HANDOFF_DIR)/baffin_doa_slow.lib $(HANDOFF_DIR)/baffin_doa_slow.spef \
	    $(HANDOFF_DIR)/baffin_doa_written.lef $(HANDOFF_DIR)/baffin_doa.v
	@$(call handoff_session,slow)
	@$(call handoff_require,$(HANDOFF_DIR)/baffin_doa_slow.lib $(HANDOFF_DIR)/baffin_doa_slow.spef \
	    $(HANDOFF_DIR)/baffin_doa_written.lef $(HANDOFF_DIR)/baffin_doa.v)

# after the slow session, so that two heavy sessions never run side by side
$(HANDOFF_DIR)/baffin_doa_fast.lib $(HANDOFF_DIR)/baffin_doa_fast.spef &: $(HANDOFF_DIR)/baffin_doa_slow.lib
	@echo 'handoff: fast corner'
	@rm -f $(HANDOFF_DIR)/baffin_doa_fast.lib $(HANDOFF_DIR)/baffin_doa_fast.spef
	@$(call handoff_session,fast)
	@$(call handoff_require,$(HANDOFF_DIR)/baffin_doa_fast.lib $(HANDOFF_DIR)/baffin_doa_fast.spef)

# The abstract with a lane from the edge to each signal pin, checked pin by pin
$(HANDOFF_DIR)/baffin_doa.lef: $(HANDOFF_DIR)/baffin_doa_written.lef flow/common/abstract_lanes.py \
        verify/abstract/check_abstract.py
	$(PYTHON) flow/common/abstract_lanes.py $< $@.new --margin $(ABSTRACT_LANE_MARGIN)
	$(PYTHON) verify/abstract/check_abstract.py --tech $(TOP_TECH_LEF) $@.new
	mv $@.new $@

$(HANDOFF_DIR)/baffin_doa.gds: $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
	@$(call handoff_require,$@)

# Models against flat timing
# The flat figures come from the final netlists and parasitics of both levels' sign-off runs (CHECKS_TOP_SIGNOFF,
# CHECKS_TILE_SIGNOFF), so they share neither extraction nor netlist with the models.
HANDOFF_CHECK_BUILD ?= $(HANDOFF_DIR)/check
HANDOFF_INPUTS := snapshot_*
HANDOFF_OUTPUTS := result_*
HANDOFF_LOAD := 0.020
HANDOFF_TOLERANCE := 0.05
HANDOFF_TOLERANCE_SHARE := 0.05
HANDOFF_ESTIMATE_CELLS := RM_IHPSG13_*

define handoff_check_rule
$(HANDOFF_CHECK_BUILD)/$(1)/port_timing.tsv: $(HANDOFF_DIR)/baffin_doa_$(1).lib $(HANDOFF_DIR)/baffin_doa_func.sdc \
        verify/liberty/port_timing.tcl checks-force
	@$$(call checks_require,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(call checks_libs,$(1)) \
	    $(call checks_top_spef,$(1)) $(call checks_tile_spef,$(1)))
	@echo 'handoff check: flat port timing, $(1) corner'
	@rm -rf $(HANDOFF_CHECK_BUILD)/$(1)
	@mkdir -p $(HANDOFF_CHECK_BUILD)/$(1)
	@env PORT_LIBS="$(call checks_libs,$(1))" PORT_NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	    PORT_TOP_SPEF=$(call checks_top_spef,$(1)) PORT_TILE_SPEF=$(call checks_tile_spef,$(1)) \
	    PORT_SDC=$(HANDOFF_DIR)/baffin_doa_func.sdc PORT_INPUTS='$(HANDOFF_INPUTS)' PORT_OUTPUTS='$(HANDOFF_OUTPUTS)' \
	    PORT_LOAD=$(HANDOFF_LOAD) \
	    PORT_OUT=$$@ $$(call checks_session,verify/liberty/port_timing.tcl,$(HANDOFF_CHECK_BUILD)/$(1)/timing.log) \
	    || { tail -20 $(HANDOFF_CHECK_BUILD)/$(1)/timing.log; exit 1; }
	@! grep '^ERROR' $(HANDOFF_CHECK_BUILD)/$(1)/timing.log
	@test -s $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_rule,$(corner))))

handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_BUILD)/$(corner)/port_timing.tsv)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON) verify/liberty/check_liberty.py --liberty $(HANDOFF_DIR)/baffin_doa_$$corner.lib \
	        --flat $(HANDOFF_CHECK_BUILD)/$$corner/port_timing.tsv --corner $$corner \
	        --inputs '$(HANDOFF_INPUTS)' --outputs '$(HANDOFF_OUTPUTS)' --load $(HANDOFF_LOAD) \
	        --tolerance $(HANDOFF_TOLERANCE) --tolerance-share $(HANDOFF_TOLERANCE_SHARE) \
	        --estimate-cells '$(HANDOFF_ESTIMATE_CELLS)' || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff check: failed at$$failed"; exit 1; fi

# The README's small picture of the final layout
.PHONY: layout-picture
layout-picture: $(TOP_BUILD)/reports/layout.png
	convert $< -resize 800x -colors 64 -strip doc/images/baffin_doa.png
