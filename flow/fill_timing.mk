# Timing with the metal fill of the filled GDS, extracted as wires of a grounded net

.PHONY: fill-timing

# one heavy run at a time, also under make -j
.NOTPARALLEL: fill-timing

FILL_BUILD ?= $(CHECKS_BUILD)/fill_timing
FILL_TILE_GDS ?= $(TILE_BUILD)/6_final.gds
FILL_TOP_GDS ?= $(TOP_BUILD)/6_final.gds
FILL_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Fill shapes
# Each level's own fill, and over the tile also the top's Metal5 fill above the four placements, merged into the
# tile's coordinates, so that one tile SPEF serves every placement.
FILL_OVER_TILE := Metal5
FILL_SHAPES_ARGS.rot_tile = --gds $(FILL_TILE_GDS) --cell rot_tile --over-gds $(FILL_TOP_GDS) \
    --over-layers $(FILL_OVER_TILE)
FILL_SHAPES_ARGS.baffin_doa = --gds $(FILL_TOP_GDS) --cell baffin_doa

$(FILL_BUILD)/shapes/%.txt: checks-force
	@$(call checks_require,$(FILL_TILE_GDS) $(FILL_TOP_GDS) $(FILL_LAYER_MAP))
	@echo 'fill timing: fill shapes of $*'
	@mkdir -p $(@D)
	@$(PYTHON) verify/fill/fill_shapes.py $(FILL_SHAPES_ARGS.$*) --layer-map $(FILL_LAYER_MAP) --out $@ \
	    > $(@D)/$*.log || { cat $(@D)/$*.log; rm -f $@; exit 1; }
	@cat $(@D)/$*.log

# Extraction
# Sign-off extracts with OpenRCX in openroad, on the database it writes from the level's DEF, and scales the
# nominal rules' capacitance for the corners. The layout tool's own extractor gave the tile's nets 4.8% more
# capacitance than sign-off's, so the extraction runs in openroad on sign-off's database, and its plain result
# must match sign-off's parasitics before the fill is counted.
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_ODB.rot_tile := $(CHECKS_TILE_SIGNOFF)/layout/final.odb
FILL_ODB.baffin_doa := $(CHECKS_TOP_SIGNOFF)/layout/final.odb
FILL_SIGNOFF_SPEF.rot_tile = $(call checks_tile_spef,$(1))
FILL_SIGNOFF_SPEF.baffin_doa = $(call checks_top_spef,$(1))
FILL_CORNERS := slow fast
FILL_CAP_SCALE.slow := 1.12
FILL_CAP_SCALE.fast := 0.88
FILL_SHOWN_NETS.rot_tile := clk net1458
FILL_SHOWN_NETS.baffin_doa := clk

# $(FILL_BUILD)/spef/LEVEL.txt stands for LEVEL_slow.spef and LEVEL_fast.spef beside it
$(FILL_BUILD)/spef/%.txt: $(FILL_BUILD)/shapes/%.txt checks-force
	@$(call checks_require,$(FILL_ODB.$*) $(FILL_RULES) \
	    $(foreach corner,$(FILL_CORNERS),$(call FILL_SIGNOFF_SPEF.$*,$(corner))))
	@echo 'fill timing: extraction of $*, plain and with fill'
	@rm -rf $(FILL_BUILD)/extract/$* $@
	@mkdir -p $(FILL_BUILD)/extract/$* $(@D)
	@env FILL_ODB=$(FILL_ODB.$*) FILL_RULES=$(FILL_RULES) FILL_SHAPES=$< FILL_OUT=$(FILL_BUILD)/extract/$* \
	    openroad -exit -no_init -no_splash -threads 1 verify/fill/extract_fill.tcl \
	    > $(FILL_BUILD)/extract/$*/extract.log 2>&1 || { tail -20 $(FILL_BUILD)/extract/$*/extract.log; exit 1; }
	@grep '^fill: .* in all' $(FILL_BUILD)/extract/$*/extract.log
	@$(PYTHON) verify/fill/fill_spef.py --level $* --plain $(FILL_BUILD)/extract/$*/plain.spef \
	    --fill $(FILL_BUILD)/extract/$*/fill.spef --out $(@D) --show $(FILL_SHOWN_NETS.$*) \
	    --corners $(foreach corner,$(FILL_CORNERS),$(corner):$(FILL_CAP_SCALE.$(corner)):$(call FILL_SIGNOFF_SPEF.$*,$(corner))) \
	    > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Parasitics of a run: $(call fill_spef,LOAD,LEVEL,CORNER), LOAD plain for sign-off's own
fill_spef = $(if $(filter plain,$(1)),$(call FILL_SIGNOFF_SPEF.$(2),$(3)),$(FILL_BUILD)/spef/$(2)_$(3).spef)
fill_spef_rule = $(if $(filter fill,$(1)),$(FILL_BUILD)/spef/$(2).txt)

# Tile alone, with its sign-off constraints
# $(call fill_tile_rule,LOAD,MODE,CORNER)
define fill_tile_rule
$(FILL_BUILD)/$(1)/rot_tile/$(2)/$(3)/figures.txt: $(call fill_spef_rule,$(1),rot_tile) checks-force
	@$$(call checks_require,$(CHECKS_TILE_NETLIST) constraints/rot_tile/$(2).sdc $(call checks_libs,$(3)) \
	    $(call fill_spef,$(1),rot_tile,$(3)))
	@echo 'fill timing: rot_tile, $(1) parasitics, $(2) mode, $(3) corner'
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@env FILL_LIBS="$(call checks_libs,$(3))" FILL_NETLIST=$(CHECKS_TILE_NETLIST) FILL_SDC=constraints/rot_tile/$(2).sdc \
	    FILL_SPEF=$(call fill_spef,$(1),rot_tile,$(3)) FILL_OUT=$$(@D) \
	    $$(call checks_session,verify/fill/tile_timing.tcl,$$(@D)/timing.log) || { tail -20 $$(@D)/timing.log; exit 1; }
	@! grep '^ERROR' $$(@D)/timing.log
endef

# The top with the four tiles linked in
# $(call fill_flat_rule,LOAD,MODE,CORNER)
define fill_flat_rule
$(FILL_BUILD)/$(1)/flat/$(2)/$(3)/figures.txt: $(call fill_spef_rule,$(1),rot_tile) \
    $(call fill_spef_rule,$(1),baffin_doa) checks-force
	@$$(call checks_require,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) constraints/baffin_doa/$(2).sdc \
	    $(call checks_libs,$(3)) $(call fill_spef,$(1),rot_tile,$(3)) $(call fill_spef,$(1),baffin_doa,$(3)))
	@echo 'fill timing: flat, $(1) parasitics, $(2) mode, $(3) corner'
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@env FLAT_LIBS="$(call checks_libs,$(3))" FLAT_NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	    FLAT_SDC=constraints/baffin_doa/$(2).sdc FLAT_TOP_SPEF=$(call fill_spef,$(1),baffin_doa,$(3)) \
	    FLAT_TILE_SPEF=$(call fill_spef,$(1),rot_tile,$(3)) FLAT_OUT=$$(@D) \
	    $$(call checks_session,verify/flat/flat_timing.tcl,$$(@D)/timing.log) || { tail -20 $$(@D)/timing.log; exit 1; }
	@! grep '^ERROR' $$(@D)/timing.log
endef

FILL_LOADS := plain fill
FILL_MODES := func shift
$(foreach load,$(FILL_LOADS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS), \
    $(eval $(call fill_tile_rule,$(load),$(mode),$(corner))) $(eval $(call fill_flat_rule,$(load),$(mode),$(corner))))))

# Verdict
fill-timing: $(foreach load,$(FILL_LOADS),$(foreach level,rot_tile flat,$(foreach mode,$(FILL_MODES), \
    $(foreach corner,$(FILL_CORNERS),$(FILL_BUILD)/$(load)/$(level)/$(mode)/$(corner)/figures.txt))))
	@$(PYTHON) verify/fill/fill_check.py --build $(FILL_BUILD) --loads $(FILL_LOADS) --modes $(FILL_MODES) \
	    --corners $(FILL_CORNERS) --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT) \
	    --tile-skew-limit $(FLAT_TILE_SKEW_LIMIT) | tee $(FILL_BUILD)/verdict.txt; exit $${PIPESTATUS[0]}

# Transition limits with fill: the slew check of each level at the slow corner, in both modes, on the parasitics
# with the fill extracted as grounded metal (an upper estimate, as above)
.PHONY: fill-slew-check
FILL_SLEW_BUILD := $(FILL_BUILD)/slew

# $(call fill_slew_rule,LEVEL,MODE)
define fill_slew_rule
$(FILL_SLEW_BUILD)/$(1)_$(2).txt: $(FILL_BUILD)/spef/$(1).txt checks-force
	@$$(call checks_require,$(slew_netlist.$(1)) constraints/$(1)/$(2).sdc $(call slew_libs.$(1),slow) \
	    $(FILL_BUILD)/spef/$(1)_slow.spef)
	@mkdir -p $(FILL_SLEW_BUILD)
	@rm -f $$@
	@env SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=slow_1p08V_125C_fill \
	    SLEW_LIBS="$(call slew_libs.$(1),slow)" SLEW_NETLISTS="$(slew_netlist.$(1))" \
	    SLEW_SDC=constraints/$(1)/$(2).sdc SLEW_SPEF=$(FILL_BUILD)/spef/$(1)_slow.spef SLEW_OUT=$$@ \
	    $$(call checks_session,verify/slew/slew_check.tcl,$(FILL_SLEW_BUILD)/$(1)_$(2).log) \
	    || { tail -20 $(FILL_SLEW_BUILD)/$(1)_$(2).log; exit 1; }
	@test -s $$@ || { tail -20 $(FILL_SLEW_BUILD)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,rot_tile baffin_doa,$(foreach mode,$(FILL_MODES),$(eval $(call fill_slew_rule,$(level),$(mode)))))

fill-slew-check: $(foreach level,rot_tile baffin_doa,$(foreach mode,$(FILL_MODES),$(FILL_SLEW_BUILD)/$(level)_$(mode).txt))
	@cat $^ | tee $(FILL_SLEW_BUILD)/summary.txt
	@test $$(grep -c ': 0 pins over; least slack ' $(FILL_SLEW_BUILD)/summary.txt) -eq $(words $^) \
	    || { echo 'fill-slew-check: FAIL, pins over a transition limit with fill'; exit 1; }
	@echo 'fill-slew-check: PASS, no pin over a transition limit with fill in $(words $^) runs'
