# Metal-only changes on the spare cells of a released layout

.PHONY: eco eco-views eco-signoff eco-flat eco-equivalence

ECO_BUILD ?= build/eco
ECO_THREADS := 4
ECO_SIGNOFF_JOBS := 4

ECO_NAME := $(basename $(notdir $(ECO)))
ECO_LEVEL := $(if $(ECO),$(shell sed -n 's/^[[:space:]]*level[[:space:]]\{1,\}\([a-z_]*\).*/\1/p' $(ECO) 2>/dev/null))
ECO_DIR := $(ECO_BUILD)/$(ECO_NAME)
ECO_CONFIG ?= signoff/eco_$(ECO_NAME).toml
ECO_SIGNOFF ?= build/signoff/eco_$(ECO_NAME)

# The release layout of each level is never a prerequisite, so that no call here can start the layout flow. It is
# copied into the change's folder before the change, because the level's build folder may be rebuilt while the
# change is checked, and the sign-off's [frozen] start must be the layout that the change was made on. The result
# takes the level's final names, so that the views, the sign-off configuration and the checks read its folder in
# place of the level's build folder.
ECO_RELEASE.rot_tile := $(TILE_BUILD)
ECO_RELEASE.baffin_doa := $(TOP_BUILD)
ECO_FINAL.rot_tile := 12_final
ECO_FINAL.baffin_doa := 6_final
ECO_ENV.rot_tile = $(TILE_ENV)
ECO_ENV.baffin_doa = env $(TOP_STAGE_ENV)
ECO_SDC.rot_tile := $(TILE_BUILD)/flow.sdc
ECO_SDC.baffin_doa := $(TOP_BUILD)/flow.sdc
ECO_RELEASE ?= $(ECO_RELEASE.$(ECO_LEVEL))
ECO_START ?= $(ECO_RELEASE)/$(ECO_FINAL.$(ECO_LEVEL)).odb
ECO_START_DEF ?= $(ECO_RELEASE)/6_final.def
ECO_COPY := $(ECO_DIR)/release
ECO_RESULT := $(ECO_DIR)/$(ECO_FINAL.$(ECO_LEVEL)).odb

eco_require = test -f $(1) || { echo '$(1) is missing$(if $(2),: run make $(2) first)'; exit 1; }
eco_check_patch = test -n '$(ECO)' || { echo 'name the patch: make $@ ECO=eco/NAME.eco'; exit 1; }; \
    $(call eco_require,$(ECO)); \
    test -n '$(ECO_FINAL.$(ECO_LEVEL))' || { echo '$(ECO) names no level rot_tile or baffin_doa'; exit 1; }

# Apply and reroute
eco:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_START))
	@$(call eco_require,$(ECO_START_DEF))
	@$(call eco_require,$(ECO_SDC.$(ECO_LEVEL)))
	@test ! $(ECO_START) -nt $(ECO_START_DEF) || { echo '$(ECO_START_DEF) is older than $(ECO_START)'; exit 1; }
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_DIR)/logs $(ECO_COPY)
	@echo '$(ECO_NAME): $(ECO) on $(ECO_START)'
	@cp $(ECO_START) $(ECO_COPY)/$(ECO_FINAL.$(ECO_LEVEL)).odb
	@cp $(ECO_START_DEF) $(ECO_COPY)/6_final.def
	@cmp -s $(ECO_START) $(ECO_COPY)/$(ECO_FINAL.$(ECO_LEVEL)).odb && cmp -s $(ECO_START_DEF) $(ECO_COPY)/6_final.def \
	    || { echo 'the release layout changed while it was copied'; exit 1; }
	@cd $(ECO_COPY) && md5sum *.odb 6_final.def > release.md5
	@$(ECO_ENV.$(ECO_LEVEL)) ECO_PATCH=$(ECO) ECO_START=$(ECO_COPY)/$(ECO_FINAL.$(ECO_LEVEL)).odb ECO_OUT=$(ECO_DIR) \
	    ECO_FINAL=$(ECO_FINAL.$(ECO_LEVEL)) ECO_THREADS=$(ECO_THREADS) \
	    $(PNR) $(ECO_DIR)/logs/apply.log flow/eco/apply.tcl > /dev/null \
	    || { tail -20 $(ECO_DIR)/logs/apply.log; exit 1; }
	@grep -E '^(pins changed|nets rerouted)' $(ECO_DIR)/reports/eco.txt
	@$(MAKE) --no-print-directory eco-gds-$(ECO_LEVEL)

.PHONY: eco-gds-rot_tile eco-gds-baffin_doa
eco-gds-rot_tile:
	@$(PYTHON) flow/common/def2gds.py --def $(ECO_DIR)/6_final.def --top rot_tile \
	    --lef $(TILE_VALUE.TECH_LEF) --lef $(TILE_VALUE.CELL_LEF) --map $(TILE_VALUE.LAYER_MAP) \
	    --gds $(TILE_VALUE.CELL_GDS) --gds $(TILE_VALUE.SRAM_GDS) --out $(ECO_DIR)/6_final.gds \
	    > $(ECO_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

eco-gds-baffin_doa:
	@$(call eco_require,$(TOP_TILE_GDS))
	@python3 $(TOP_FLOW)/merge_gds.py --def $(ECO_DIR)/6_final.def --top baffin_doa --lef $(TOP_TECH_LEF) \
	    --lef $(TOP_CELL_LEF) $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) --map $(TOP_LAYER_MAP) \
	    $(foreach gds,$(TOP_CELL_GDS) $(TOP_MEMORY_GDS),--gds $(gds)) --block $(TOP_TILE_GDS) --out $(ECO_DIR)/6_final.gds \
	    > $(ECO_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

# The tile's views for the top, from the changed database, one corner a session as in the tile's own view build
eco_abstract = $(TILE_ENV) STAGE_DIR=$(ECO_DIR) ABSTRACT_STAGE=12_final ABSTRACT_CORNER=$(1) \
    $(PNR) $(ECO_DIR)/logs/abstract_$(1).log flow/rot_tile/abstract.tcl > /dev/null \
    || { tail -20 $(ECO_DIR)/logs/abstract_$(1).log; exit 1; }

eco-views:
	@$(eco_check_patch)
	@test '$(ECO_LEVEL)' = rot_tile || { echo 'eco-views is for a change of the tile'; exit 1; }
	@$(call eco_require,$(ECO_RESULT),eco ECO=$(ECO))
	@$(call eco_require,$(TILE_BUILD)/abstract.sdc,rot_tile-views)
	@rm -rf $(ECO_DIR)/views
	@$(call eco_abstract,slow)
	@$(call eco_abstract,typical)
	@$(call eco_abstract,fast)
	@$(PYTHON) flow/common/abstract_lanes.py $(ECO_DIR)/views/rot_tile_written.lef $(ECO_DIR)/views/rot_tile.lef.new \
	    --margin $(ABSTRACT_LANE_MARGIN)
	@$(PYTHON) verify/abstract/check_abstract.py --tech $(TECH_LEF) $(ECO_DIR)/views/rot_tile.lef.new
	@mv $(ECO_DIR)/views/rot_tile.lef.new $(ECO_DIR)/views/rot_tile.lef

# Sign-off of the result against the release layout, which the configuration's [frozen] names. A change of the
# tile is also signed off at the top, on the new views, in a folder of its own. Both runs go ahead when one fails.
eco-signoff: $(if $(filter rot_tile,$(ECO_LEVEL)),eco-views)
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@$(call eco_require,$(ECO_COPY)/6_final.def,eco ECO=$(ECO))
	@$(call eco_require,$(ECO_CONFIG))
	@signoff validate $(ECO_CONFIG)
	@status=0; \
	signoff run $(ECO_CONFIG) -D layout=$(ECO_DIR) -D release=$(ECO_COPY) \
	    --only frozen,equiv,timing,layout --out $(ECO_SIGNOFF) -j $(ECO_SIGNOFF_JOBS) || status=1; \
	if [ '$(ECO_LEVEL)' = rot_tile ]; then \
	    signoff run signoff/baffin_doa.toml -D tile_layout=$(ECO_DIR) -D tile_signoff=$(ECO_SIGNOFF) \
	        --only timing,layout --out $(ECO_SIGNOFF)_top -j $(ECO_SIGNOFF_JOBS) || status=1; \
	fi; \
	exit $$status

# Flat timing reads the netlists and parasitics that the sign-off runs wrote: the changed level's from the ECO's
# run, the other level's from its own. Its results go beside the change, not into the release's folder.
ECO_FLAT.rot_tile := CHECKS_TILE_SIGNOFF=$(ECO_SIGNOFF)
ECO_FLAT.baffin_doa := CHECKS_TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-flat:
	@$(eco_check_patch)
	@$(MAKE) --no-print-directory flat-timing $(ECO_FLAT.$(ECO_LEVEL)) FLAT_BUILD=$(ECO_DIR)/flat

# Equivalence of the changed netlist and the RTL, as the level's own check runs it
ifneq ($(ECO_FINAL.$(ECO_LEVEL)),)
ECO_NETLIST := $(VERIFY_BUILD)/netlists/eco/$(ECO_NAME).v
$(eval $(call stage_netlist_rule,eco/$(ECO_NAME),$(ECO_RESULT),eco ECO=$(ECO)))
ifeq ($(ECO_LEVEL),rot_tile)
$(eval $(call equivalence_rule,eco_$(ECO_NAME),rot_tile,$(ECO_NETLIST),$(VERIFY_TILE_RTL),$(VERIFY_CELL_LIB),,free,1800,$(ECO_NETLIST),$(ECO_RESULT)))
else
$(eval $(call equivalence_rule,eco_$(ECO_NAME),baffin_doa,$(ECO_NETLIST),$(VERIFY_TOP_RTL),$(VERIFY_CELL_LIB) $(VERIFY_MEMORY_LIBS),rot_tile,dont_care,3600,$(ECO_NETLIST),$(ECO_RESULT)))
endif
eco-equivalence: verify-equivalence-eco_$(ECO_NAME)
else
eco-equivalence:
	@$(eco_check_patch)
endif
