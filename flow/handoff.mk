# Views of the top for integration

.PHONY: handoff handoff-views handoff-check handoff-sdc-check handoff-sdc-selftest handoff-sdc-compare \
    handoff-abstract-compare

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_BUILD ?= $(HANDOFF_DIR)/check
# The top build that the views are made from. Pointing this at a copy elsewhere leaves the copy as it is, since no
# rule of the flow matches its files.
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),baffin_doa_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := baffin_doa.gds baffin_doa.lef baffin_doa.v \
    $(foreach corner,$(HANDOFF_CORNERS),baffin_doa_$(corner).lib baffin_doa_$(corner).spef) $(HANDOFF_SDCS)

# handoff-level writes and checks the views of whichever top HANDOFF_TOP and CHECKS_TOP_SIGNOFF name; a metal-only
# change's views come from its own folder that way.
.PHONY: handoff-level
handoff: handoff-level

handoff-level: handoff-views handoff-check handoff-sdc-check handoff-sdc-selftest handoff-abstract-compare

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "$(HANDOFF_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	@echo 'handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)'

# $(call handoff_require,FILES) fails on the first file that is missing or empty
handoff_require = for file in $(1); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

# Constraints of each mode as the block was closed with them, less the drivers, so that no arc of the models counts
# the port's driving cell. The models and the hand-off SDC files are made from these, and the model check reads
# their derates.
$(HANDOFF_CHECK_BUILD)/baffin_doa_%.sdc: constraints/baffin_doa/%.sdc
	@mkdir -p $(HANDOFF_CHECK_BUILD)
	grep -v '^set_driving_cell' $< > $@
	@$(call handoff_require,$@)

HANDOFF_FUNC_SDC := $(HANDOFF_CHECK_BUILD)/baffin_doa_func.sdc

# Timing models, parasitics, netlist and written abstract
# One session a corner, logged beside the views, on sign-off's RC corners (flow/common/parasitics.tcl).
handoff_session = $(TOP_STAGE_ENV) STAGE_DIR=$(HANDOFF_TOP) HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_SDC=$(HANDOFF_FUNC_SDC) RCX_RULES=$(TOP_RCX_RULES) \
    $(PNR) $(HANDOFF_DIR)/logs/handoff_$(1).log $(TOP_FLOW)/handoff.tcl > /dev/null \
    || { tail -20 $(HANDOFF_DIR)/logs/handoff_$(1).log; exit 1; }

$(HANDOFF_DIR)/baffin_doa_slow.lib $(HANDOFF_DIR)/baffin_doa_slow.spef $(HANDOFF_DIR)/baffin_doa_written.lef \
    $(HANDOFF_DIR)/baffin_doa.v &: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_FUNC_SDC) $(TOP_FLOW)/handoff.tcl \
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

# The abstract against release 1.3's outline and pins, which the SoC's floorplan was made with. A new reference is
# written with compare_abstract.py --write only when the SoC takes a new floorplan.
HANDOFF_ABSTRACT_REFERENCE := verify/abstract/baffin_doa_release_1_3.pins

handoff-abstract-compare: $(HANDOFF_DIR)/baffin_doa.lef $(HANDOFF_ABSTRACT_REFERENCE) \
        verify/abstract/compare_abstract.py
	$(PYTHON) verify/abstract/compare_abstract.py $(HANDOFF_ABSTRACT_REFERENCE) $(HANDOFF_DIR)/baffin_doa.lef

$(HANDOFF_DIR)/baffin_doa.gds: $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
	@$(call handoff_require,$@)

# Hand-off constraints, one file a mode and corner
# The budgets count from a register's clock pin, which the block's timing model does not have, so each file takes
# them as numbers from the final layout with its corner's parasitics. The session is openroad on the DEF, because
# sign-off times the block in openroad and the layout tool's timer reads an output's reference pin otherwise.
HANDOFF_SIGNOFF_SDC := /opt/signoff/sdc.tcl
HANDOFF_SDC_THREADS := 4
HANDOFF_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_MEMORY_LEFS) $(TOP_TILE_LEF)
HANDOFF_LIBS.slow = $(TOP_SLOW_LIBS) $(TOP_TILE_VIEWS)/rot_tile_slow.lib
HANDOFF_LIBS.fast = $(TOP_FAST_LIBS) $(TOP_TILE_FAST_LIB)

# $(call handoff_timer,CORNER,SCRIPT,LOG,VARIABLES): one openroad session on the final top
handoff_timer = env HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS.$(1))" \
    HANDOFF_DEF=$(HANDOFF_TOP)/6_final.def HANDOFF_SPEF=$(HANDOFF_DIR)/baffin_doa_$(1).spef $(4) \
    openroad -exit -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) $(2) > $(3) 2>&1 \
    || { tail -20 $(3); exit 1; }

define handoff_sdc_rule
$(HANDOFF_DIR)/baffin_doa_$(1)_$(2).sdc: $(HANDOFF_CHECK_BUILD)/baffin_doa_$(1).sdc \
        $(HANDOFF_DIR)/baffin_doa_$(2).spef $(HANDOFF_TOP)/6_final.def $(TOP_FLOW)/handoff_sdc.tcl
	@echo 'handoff: $(1) constraints, $(2) corner'
	@rm -f $$@
	@$$(call handoff_timer,$(2),$(TOP_FLOW)/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log, \
	    HANDOFF_MODE_SDC=$(HANDOFF_CHECK_BUILD)/baffin_doa_$(1).sdc HANDOFF_SOURCE=constraints/baffin_doa/$(1).sdc \
	    HANDOFF_SIGNOFF_SDC=$(HANDOFF_SIGNOFF_SDC) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@)
	@$$(call handoff_require,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Models against flat timing
# The flat figures come from the final netlists and parasitics of both levels' sign-off runs (CHECKS_TOP_SIGNOFF,
# CHECKS_TILE_SIGNOFF), so they share neither extraction nor netlist with the models.
HANDOFF_INPUTS := snapshot_*
HANDOFF_OUTPUTS := result_*
HANDOFF_LOAD := 0.020
HANDOFF_TOLERANCE := 0.05
HANDOFF_TOLERANCE_SHARE := 0.05
HANDOFF_ESTIMATE_CELLS := RM_IHPSG13_*

define handoff_check_rule
$(HANDOFF_CHECK_BUILD)/$(1)/port_timing.tsv: $(HANDOFF_DIR)/baffin_doa_$(1).lib $(HANDOFF_FUNC_SDC) \
        verify/liberty/port_timing.tcl checks-force
	@$$(call checks_require,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(call checks_libs,$(1)) \
	    $(call checks_top_spef,$(1)) $(call checks_tile_spef,$(1)))
	@echo 'handoff check: flat port timing, $(1) corner'
	@rm -rf $(HANDOFF_CHECK_BUILD)/$(1)
	@mkdir -p $(HANDOFF_CHECK_BUILD)/$(1)
	@env PORT_LIBS="$(call checks_libs,$(1))" PORT_NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	    PORT_TOP_SPEF=$(call checks_top_spef,$(1)) PORT_TILE_SPEF=$(call checks_tile_spef,$(1)) \
	    PORT_SDC=$(HANDOFF_FUNC_SDC) PORT_INPUTS='$(HANDOFF_INPUTS)' PORT_OUTPUTS='$(HANDOFF_OUTPUTS)' \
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

# Hand-off constraints read alone
# Each file is read in a fresh session with only the block's timing model of its corner, behind a wrapper with the
# block's ports. Any error or warning fails, and so does a port without a delay.
HANDOFF_SDC_BUILD := $(HANDOFF_CHECK_BUILD)/sdc
HANDOFF_WRAPPER := $(HANDOFF_SDC_BUILD)/baffin_doa_wrapper.v

$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/baffin_doa_slow.lib verify/handoff/wrapper.py verify/liberty/check_liberty.py
	@mkdir -p $(dir $@)
	@$(PYTHON) verify/handoff/wrapper.py $< $@

# $(call handoff_sdc_check,SDC,CORNER,LOG) gives the check's status
handoff_sdc_check = { test -s $(1) || { echo "$(1) is missing or empty"; false; }; } \
    && { env SDC_CHECK_SDC=$(1) SDC_CHECK_LIB=$(HANDOFF_DIR)/baffin_doa_$(2).lib SDC_CHECK_NETLIST=$(HANDOFF_WRAPPER) \
        SDC_CHECK_TOP=baffin_doa_wrapper sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit \
        verify/handoff/check_sdc.tcl > $(3) 2>&1 || { tail -20 $(3); false; }; } \
    && { ! grep -E '^(Warning|Error|ERROR)' $(3) || { echo "$(1): the session above warned or failed"; false; }; } \
    && { grep -v '^PASS' $(3); grep '^PASS' $(3) || { echo "$(1): no PASS line in $(3)"; false; }; }

handoff-sdc-check: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/baffin_doa_$(corner).lib) $(HANDOFF_WRAPPER) \
        verify/handoff/check_sdc.tcl
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$(HANDOFF_SDC_BUILD)/$${mode}_$${corner}.log; \
	        $(call handoff_sdc_check,$(HANDOFF_DIR)/baffin_doa_$${mode}_$${corner}.sdc,$${corner},$$log) \
	            || failed="$$failed $${mode}_$${corner}"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff sdc check: failed at$$failed"; exit 1; fi

# The same check on a copy that sources a missing file must fail.
HANDOFF_SDC_SELFTEST := $(HANDOFF_CHECK_BUILD)/selftest
handoff-sdc-selftest: $(HANDOFF_DIR)/baffin_doa_func_slow.sdc $(HANDOFF_DIR)/baffin_doa_slow.lib $(HANDOFF_WRAPPER) \
        verify/handoff/check_sdc.tcl
	@rm -rf $(HANDOFF_SDC_SELFTEST)
	@mkdir -p $(HANDOFF_SDC_SELFTEST)
	@cp $< $(HANDOFF_SDC_SELFTEST)/damaged.sdc
	@echo 'source $(abspath $(HANDOFF_SDC_SELFTEST))/missing.tcl' >> $(HANDOFF_SDC_SELFTEST)/damaged.sdc
	@if $(call handoff_sdc_check,$(HANDOFF_SDC_SELFTEST)/damaged.sdc,slow,$(HANDOFF_SDC_SELFTEST)/damaged.log); then \
	    echo 'handoff sdc selftest: FAIL, the check passed an SDC that sources a missing file'; exit 1; \
	fi
	@echo 'handoff sdc selftest: PASS, the check failed on an SDC that sources a missing file'

# Each hand-off SDC against the constraints it was resolved from, port by port on the flat top. Not part of
# handoff: it takes two sessions a mode and corner.
HANDOFF_SDC_TOLERANCE := 0.0002

define handoff_sdc_compare_rule
$(HANDOFF_SDC_BUILD)/$(1)_$(2)_compare.txt: $(HANDOFF_DIR)/baffin_doa_$(1)_$(2).sdc \
        $(HANDOFF_CHECK_BUILD)/baffin_doa_$(1).sdc verify/handoff/port_slacks.tcl verify/handoff/compare_slacks.py
	@echo 'handoff sdc compare: $(1), $(2) corner'
	@mkdir -p $(HANDOFF_SDC_BUILD)
	@$$(call handoff_timer,$(2),verify/handoff/port_slacks.tcl,$(HANDOFF_SDC_BUILD)/$(1)_$(2)_reference.log, \
	    PORT_SDC=$(HANDOFF_CHECK_BUILD)/baffin_doa_$(1).sdc PORT_OUT=$(HANDOFF_SDC_BUILD)/$(1)_$(2)_reference.tsv)
	@$$(call handoff_timer,$(2),verify/handoff/port_slacks.tcl,$(HANDOFF_SDC_BUILD)/$(1)_$(2)_numbers.log, \
	    PORT_SDC=$$< PORT_OUT=$(HANDOFF_SDC_BUILD)/$(1)_$(2)_numbers.tsv)
	@$(PYTHON) verify/handoff/compare_slacks.py $(HANDOFF_SDC_BUILD)/$(1)_$(2)_reference.tsv \
	    $(HANDOFF_SDC_BUILD)/$(1)_$(2)_numbers.tsv --tolerance $(HANDOFF_SDC_TOLERANCE) > $$@.new \
	    || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_compare_rule,$(mode),$(corner)))))

handoff-sdc-compare: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_SDC_BUILD)/$(mode)_$(corner)_compare.txt))

# The README's small picture of the final layout
.PHONY: layout-picture
layout-picture: $(TOP_BUILD)/reports/layout.png
	convert $< -resize 800x -colors 64 -strip doc/images/baffin_doa.png
