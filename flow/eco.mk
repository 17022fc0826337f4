# Metal-only changes on the spare cells of a released layout

.PHONY: eco eco-views eco-signoff eco-flat eco-equivalence

ECO_BUILD ?= build/eco
ECO_THREADS := 4
ECO_SIGNOFF_JOBS := $(SIGNOFF_JOBS)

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
ECO_START_GDS ?= $(ECO_RELEASE)/6_final.gds
ECO_COPY := $(ECO_DIR)/release
ECO_RESULT := $(ECO_DIR)/$(ECO_FINAL.$(ECO_LEVEL)).odb

eco_require = test -f $(1) || { echo '$(1) is missing$(if $(2),: run make $(2) first)'; exit 1; }
eco_check_patch = test -n '$(ECO)' || { echo 'name the patch: make $@ ECO=eco/NAME.eco'; exit 1; }; \
    $(call eco_require,$(ECO)); \
    test -n '$(ECO_FINAL.$(ECO_LEVEL))' || { echo '$(ECO) names no level rot_tile or baffin_doa'; exit 1; }

# A patch names the digests of the routed DEF and of the filled GDS that it was written for, and is applied to no
# other layout. Fill lives in the GDS alone, so the DEF's digest does not name it.
# $(call eco_check_base,PATCH,DEF,GDS)
eco_check_base = base=$$(sed -n 's/^[[:space:]]*base[[:space:]]\{1,\}\([0-9a-f]\{32\}\)[[:space:]]*$$/\1/p' $(1)); \
    test -n "$$base" || { echo '$(1) names no base layout digest'; exit 1; }; \
    test "$$(sed -n 's/^[[:space:]]*base[[:space:]].*/x/p' $(1) | wc -l)" = 1 || { echo '$(1): one base line expected'; exit 1; }; \
    found=$$(md5sum < $(2) | cut -c1-32); \
    test "$$found" = "$$base" || { echo "$(1) was written for the layout $$base, and $(2) is $$found"; exit 1; }; \
    filled=$$(sed -n 's/^[[:space:]]*base_gds[[:space:]]\{1,\}\([0-9a-f]\{32\}\)[[:space:]]*$$/\1/p' $(1)); \
    test -n "$$filled" || { echo '$(1) names no base_gds digest of the filled layout'; exit 1; }; \
    test "$$(sed -n 's/^[[:space:]]*base_gds[[:space:]].*/x/p' $(1) | wc -l)" = 1 || { echo '$(1): one base_gds line expected'; exit 1; }; \
    found_gds=$$(md5sum < $(3) | cut -c1-32); \
    test "$$found_gds" = "$$filled" || { echo "$(1) was written for the filled layout $$filled, and $(3) is $$found_gds"; exit 1; }; \
    echo "base layout $$found, filled $$found_gds"

# A change of the top names the routed DEF of each hardened block that it keeps ('block NAME DIGEST'). The
# block's DEF must have that digest, and the digests of its DEF and GDS are kept with the change, so that its
# sign-off can show that it read the same block.
# $(call eco_check_blocks,PATCH,REPORT)
eco_check_blocks = mkdir -p $(dir $(2)) && : > $(2) && \
    sed -n 's/^[[:space:]]*block[[:space:]]\{1,\}\([a-z_]*\)[[:space:]]\{1,\}\([0-9a-f]\{32\}\)[[:space:]]*$$/\1 \2/p' $(1) | \
    while read -r block digest; do \
        folder=$$(case $$block in rot_tile) echo $(TILE_BUILD);; *) echo unknown;; esac); \
        test -f $$folder/6_final.def || { echo "$(1): no routed DEF of block $$block"; exit 1; }; \
        found=$$(md5sum < $$folder/6_final.def | cut -c1-32); \
        test "$$found" = "$$digest" || { echo "$(1): block $$block was $$digest, and $$folder/6_final.def is $$found"; exit 1; }; \
        echo "$$block def $$found $$folder/6_final.def" >> $(2); \
        echo "$$block gds $$(md5sum < $$folder/6_final.gds | cut -c1-32) $$folder/6_final.gds" >> $(2); \
        echo "block $$block $$found"; \
    done

# The digests kept with a change still hold
# $(call eco_recheck_blocks,REPORT)
eco_recheck_blocks = while read -r block kind digest path; do \
        found=$$(md5sum < $$path | cut -c1-32); \
        test "$$found" = "$$digest" || { echo "$$block $$kind changed since the change was made: $$path"; exit 1; }; \
    done < $(1); echo "blocks unchanged: $$(cut -d' ' -f1,2 $(1) | tr '\n' ' ')"

# Apply and reroute
eco:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_START))
	@$(call eco_require,$(ECO_START_DEF))
	@$(call eco_require,$(ECO_START_GDS))
	@$(call eco_require,$(ECO_SDC.$(ECO_LEVEL)))
	@test ! $(ECO_START) -nt $(ECO_START_DEF) || { echo '$(ECO_START_DEF) is older than $(ECO_START)'; exit 1; }
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_DIR)/logs $(ECO_COPY)
	@echo '$(ECO_NAME): $(ECO) on $(ECO_START)'
	@cp $(ECO_START) $(ECO_COPY)/$(ECO_FINAL.$(ECO_LEVEL)).odb
	@cp $(ECO_START_DEF) $(ECO_COPY)/6_final.def
	@cp $(ECO_START_GDS) $(ECO_COPY)/6_final.gds
	@cmp -s $(ECO_START) $(ECO_COPY)/$(ECO_FINAL.$(ECO_LEVEL)).odb && cmp -s $(ECO_START_DEF) $(ECO_COPY)/6_final.def \
	    && cmp -s $(ECO_START_GDS) $(ECO_COPY)/6_final.gds || { echo 'the release layout changed while it was copied'; exit 1; }
	@cd $(ECO_COPY) && md5sum *.odb 6_final.def 6_final.gds > release.md5
	@$(call eco_check_base,$(ECO),$(ECO_COPY)/6_final.def,$(ECO_COPY)/6_final.gds)
	@$(call eco_check_blocks,$(ECO),$(ECO_DIR)/reports/blocks.txt)
	@$(ECO_ENV.$(ECO_LEVEL)) ECO_PATCH=$(ECO) ECO_START=$(ECO_COPY)/$(ECO_FINAL.$(ECO_LEVEL)).odb ECO_OUT=$(ECO_DIR) \
	    ECO_FINAL=$(ECO_FINAL.$(ECO_LEVEL)) ECO_THREADS=$(ECO_THREADS) \
	    $(PNR) $(ECO_DIR)/logs/apply.log flow/eco/apply.tcl > /dev/null \
	    || { tail -20 $(ECO_DIR)/logs/apply.log; exit 1; }
	@grep -E '^(pins changed|nets rerouted)' $(ECO_DIR)/reports/eco.txt
	@$(PYTHON) verify/eco/rerouted_nets.py $(ECO_COPY)/6_final.def $(ECO_DIR)/6_final.def \
	    --expect $(ECO_DIR)/reports/eco.txt --report $(ECO_DIR)/reports/rerouted.txt | sed -n '1p;$$p'
	@$(MAKE) --no-print-directory eco-gds-$(ECO_LEVEL)

.PHONY: eco-gds-rot_tile eco-gds-baffin_doa eco-fill eco-base-layers
eco-gds-rot_tile:
	@$(PYTHON) flow/common/def2gds.py --def $(ECO_DIR)/6_final.def --top rot_tile \
	    --lef $(TILE_VALUE.TECH_LEF) --lef $(TILE_VALUE.CELL_LEF) --map $(TILE_VALUE.LAYER_MAP) \
	    --gds $(TILE_VALUE.CELL_GDS) --gds $(TILE_VALUE.SRAM_GDS) --out $(ECO_DIR)/6_unfilled.gds \
	    > $(ECO_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }
	@$(MAKE) --no-print-directory eco-fill eco-base-layers

eco-gds-baffin_doa:
	@$(call eco_require,$(TOP_TILE_GDS))
	@python3 $(TOP_FLOW)/merge_gds.py --def $(ECO_DIR)/6_final.def --top baffin_doa --lef $(TOP_TECH_LEF) \
	    --lef $(TOP_CELL_LEF) $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) --map $(TOP_LAYER_MAP) \
	    $(foreach gds,$(TOP_CELL_GDS) $(TOP_MEMORY_GDS),--gds $(gds)) --block $(TOP_TILE_GDS) --out $(ECO_DIR)/6_unfilled.gds \
	    > $(ECO_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }
	@$(MAKE) --no-print-directory eco-fill eco-base-layers

# Fill of the changed layout: the metal fill is drawn again around the change's wires, and the Activ and GatPoly
# fill is the release's own, copied from its filled GDS, since those masks are not remade.
ECO_FILL.rot_tile = --lef $(TILE_VALUE.TECH_LEF) --lef $(TILE_VALUE.CELL_LEF) --map $(TILE_VALUE.LAYER_MAP) \
    --settings flow/rot_tile/fill.toml --abstract $(TILE_BUILD)/views/rot_tile.lef
ECO_FILL.baffin_doa = --lef $(TOP_TECH_LEF) --lef $(TOP_CELL_LEF) $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) \
    --map $(TOP_LAYER_MAP) --settings $(TOP_FILL_SETTINGS) --block-def rot_tile=$(TOP_TILE_DEF)
eco-fill:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_unfilled.gds,eco ECO=$(ECO))
	@$(PYTHON) flow/common/fill.py --gds $(ECO_DIR)/6_unfilled.gds --def $(ECO_DIR)/6_final.def --top $(ECO_LEVEL) \
	    $(ECO_FILL.$(ECO_LEVEL)) --base-from $(ECO_COPY)/6_final.gds --report $(ECO_DIR)/reports/fill.txt \
	    --out $(ECO_DIR)/6_final.gds > $(ECO_DIR)/logs/fill.log 2>&1 || { tail -20 $(ECO_DIR)/logs/fill.log; exit 1; }
	@cat $(ECO_DIR)/reports/fill.txt

# Every layer below Metal1, fill included, against the release's filled GDS, named by the digest in the patch
eco-base-layers:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@$(PYTHON) verify/eco/compare_base_layers.py --release $(ECO_COPY)/6_final.gds \
	    --release-md5 $$(sed -n 's/^[[:space:]]*base_gds[[:space:]]\{1,\}\([0-9a-f]\{32\}\).*/\1/p' $(ECO)) \
	    --changed $(ECO_DIR)/6_final.gds --top $(ECO_LEVEL) > $(ECO_DIR)/reports/base_layers.txt 2>&1 \
	    || { cat $(ECO_DIR)/reports/base_layers.txt; exit 1; }
	@tail -1 $(ECO_DIR)/reports/base_layers.txt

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

# Sources of a functional change
# The folder eco/NAME holds patches of the release's RTL, model and testbench, and may hold the bench's runs
# (plusargs.txt). They are applied to copies in the build folder, which is replaced only when its content changes.
ECO_SOURCES := $(ECO_BUILD)/src/$(ECO_NAME)
ECO_PATCHES := $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)/*.patch)))
ECO_RUNS := $(if $(ECO_NAME),$(wildcard eco/$(ECO_NAME)/plusargs.txt))
ECO_DESIGN := $(if $(ECO_PATCHES),$(ECO_SOURCES)/design.json,design.json)

.PHONY: eco-sources
eco-sources:
	@$(eco_check_patch)
	@test -n '$(ECO_PATCHES)' || { echo 'eco/$(ECO_NAME) holds no patch'; exit 1; }
	@rm -rf $(ECO_SOURCES).new
	@mkdir -p $(ECO_SOURCES).new
	@cp -r rtl model tb $(ECO_SOURCES).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCES).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if test -d $(ECO_SOURCES) && diff -r -q -x design.json $(ECO_SOURCES) $(ECO_SOURCES).new > /dev/null; then \
	    rm -rf $(ECO_SOURCES).new; \
	else \
	    rm -rf $(ECO_SOURCES); mv $(ECO_SOURCES).new $(ECO_SOURCES); \
	fi
	@$(PYTHON) flow/common/eco_design.py design.json --sources $(ECO_SOURCES) \
	    $(if $(ECO_RUNS),--plusargs $(ECO_RUNS)) $(ECO_SOURCES)/design.json.new
	@cmp -s $(ECO_SOURCES)/design.json.new $(ECO_SOURCES)/design.json \
	    && rm $(ECO_SOURCES)/design.json.new || mv $(ECO_SOURCES)/design.json.new $(ECO_SOURCES)/design.json

# Synthesis of the changed RTL, as the top's own, for the sign-off's files.synth and the proofs
ECO_RTL.rot_tile = $(foreach file,$(VERIFY_TILE_RTL),$(firstword $(wildcard $(ECO_SOURCES)/$(file)) $(file)))
ECO_RTL.baffin_doa = $(foreach file,$(TOP_RTL),$(firstword $(wildcard $(ECO_SOURCES)/$(file)) $(file)))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth/$(ECO_NAME)
ECO_SYNTH := $(if $(ECO_PATCHES),$(ECO_SYNTH_DIR)/1_synth.v,$(ECO_RELEASE)/1_synth.v)

.PHONY: eco-synth
eco-synth: eco-sources
	@$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/1_synth.v ECO=$(ECO)

$(ECO_SYNTH_DIR)/1_synth.v: $(ECO_RTL.baffin_doa) $(TOP_SDC) tools/synth.tcl
	@test '$(ECO_LEVEL)' = baffin_doa || { echo 'a change of the tile is synthesized by its own flow'; exit 1; }
	@$(call eco_require,$(TOP_TILE_LIB),rot_tile-views)
	@echo '$(ECO_NAME): synthesis of the changed RTL'
	@mkdir -p $(ECO_SYNTH_DIR)/reports $(ECO_SYNTH_DIR)/logs
	@printf '%s\n' $(abspath $(ECO_RTL.baffin_doa)) > $(ECO_SYNTH_DIR)/1_synth_files.f
	@$(SYNTHESIZE) threads $(TOP_SYNTH_THREADS) top baffin_doa files $(ECO_SYNTH_DIR)/1_synth_files.f \
	    libs "$(strip $(TOP_SLOW_LIBS) $(TOP_TILE_LIB))" lefs "$(TOP_TECH_LEF) $(TOP_CELL_LEF)" \
	    blackboxes rot_tile dont_use "$(TOP_SYNTH_DONT_USE)" sdc $(TOP_SDC) \
	    reports $(ECO_SYNTH_DIR)/reports out $@.new > $(ECO_SYNTH_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/logs/1_synth.log; exit 1; }
	@mv $@.new $@

# Sign-off of the result against the release layout, which the configuration's [frozen] names. A functional
# change is judged whole, on its own design description and synthesized netlist; a change that keeps the
# function runs the groups that the layout touches. A change of the tile is also signed off at the top, on the
# new views, in a folder of its own. Both runs go ahead when one fails.
ECO_SIGNOFF_ONLY ?= $(if $(ECO_PATCHES),,frozen,equiv,timing,layout)
ECO_SIGNOFF_VARS = -D layout=$(ECO_DIR) -D release=$(ECO_COPY) \
    $(if $(ECO_PATCHES),-D design=$(ECO_DESIGN) -D synth=$(ECO_SYNTH))

eco-signoff: $(if $(filter rot_tile,$(ECO_LEVEL)),eco-views) $(if $(ECO_PATCHES),eco-synth)
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@$(call eco_require,$(ECO_COPY)/6_final.def,eco ECO=$(ECO))
	@$(call eco_require,$(ECO_CONFIG))
	@$(call eco_recheck_blocks,$(ECO_DIR)/reports/blocks.txt)
	@signoff validate $(ECO_CONFIG)
	@status=0; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) \
	    $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) --out $(ECO_SIGNOFF) -j $(ECO_SIGNOFF_JOBS) || status=1; \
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

# Timing with fill on the changed layout, whose wires and fill differ from the release's
ECO_FILL_GDS.rot_tile := FILL_TILE_GDS=$(ECO_DIR)/6_final.gds
ECO_FILL_GDS.baffin_doa := FILL_TOP_GDS=$(ECO_DIR)/6_final.gds
.PHONY: eco-fill-timing
eco-fill-timing:
	@$(eco_check_patch)
	@$(MAKE) --no-print-directory fill-timing $(ECO_FLAT.$(ECO_LEVEL)) $(ECO_FILL_GDS.$(ECO_LEVEL)) \
	    FILL_BUILD=$(ECO_DIR)/fill_timing

# Equivalence of the changed netlist and the RTL, as the level's own check runs it
ifneq ($(ECO_FINAL.$(ECO_LEVEL)),)
ECO_NETLIST := $(VERIFY_BUILD)/netlists/eco/$(ECO_NAME).v
$(eval $(call stage_netlist_rule,eco/$(ECO_NAME),$(ECO_RESULT),eco ECO=$(ECO)))
ifeq ($(ECO_LEVEL),rot_tile)
$(eval $(call equivalence_rule,eco_$(ECO_NAME),rot_tile,$(ECO_NETLIST),$(foreach file,$(VERIFY_TILE_RTL),$(if $(ECO_PATCHES),$(ECO_SOURCES)/$(file),$(file))),$(VERIFY_CELL_LIB),,free,1800,$(ECO_NETLIST),$(ECO_RESULT)))
else
$(eval $(call equivalence_rule,eco_$(ECO_NAME),baffin_doa,$(ECO_NETLIST),$(foreach file,$(VERIFY_TOP_RTL),$(if $(ECO_PATCHES),$(ECO_SOURCES)/$(file),$(file))),$(VERIFY_CELL_LIB) $(VERIFY_MEMORY_LIBS),rot_tile,dont_care,3600,$(ECO_NETLIST),$(ECO_RESULT)))
endif
eco-equivalence: $(if $(ECO_PATCHES),eco-sources) verify-equivalence-eco_$(ECO_NAME)
else
eco-equivalence:
	@$(eco_check_patch)
endif

# The project's own checks on a changed top
# They read the change's netlist, its sign-off run's netlist and parasitics, and the tile's release results, each
# into a folder of the change's own.
ECO_CHECKS_VARS = VERIFY_BUILD=$(ECO_DIR)/verify VERIFY_TOP_FLOW=$(ECO_DIR) VERIFY_TOP_STITCHED=6_final \
    VERIFY_TILE_STITCHED=12_final VERIFY_TOP_CHAINS=$(ECO_DIR)/reports/scan_chains.txt \
    CHECKS_TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS_BUILD=$(ECO_DIR)/checks
ECO_CHECKS := eco-equivalence eco-scan-shift eco-four-state eco-clock-gating eco-spares eco-flat eco-fill-timing eco-power \
    eco-handoff

.PHONY: eco-checks eco-chains eco-scan-shift eco-four-state eco-clock-gating eco-spares eco-power eco-handoff
eco-checks:
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step ECO=$(ECO) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

# The chains of the change's netlist, from the release's report and the flops that the change stitched in
eco-chains:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.v,eco ECO=$(ECO))
	@$(PYTHON) flow/common/eco_chains.py $(ECO_RELEASE)/reports/scan_chains.txt $(ECO_DIR)/6_final.v \
	    $(ECO_DIR)/reports/scan_chains.txt

eco-scan-shift: eco-chains
	@$(MAKE) --no-print-directory $(ECO_LEVEL)-scan-shift $(ECO_CHECKS_VARS)

eco-four-state:
	@$(eco_check_patch)
	@$(MAKE) --no-print-directory four-state-netlist $(ECO_CHECKS_VARS)

eco-clock-gating:
	@$(eco_check_patch)
	@$(MAKE) --no-print-directory clock-gating $(ECO_CHECKS_VARS)

eco-spares:
	@$(eco_check_patch)
	@mkdir -p $(ECO_DIR)/checks/spares
	$(SPARES_CHECK) --level $(ECO_LEVEL) --def $(ECO_DIR)/6_final.def --report $(ECO_DIR)/checks/spares/$(ECO_LEVEL).txt

eco-power:
	@$(eco_check_patch)
	@$(MAKE) --no-print-directory power-split $(ECO_CHECKS_VARS)

# The top's hand-off views, written from the changed layout and checked against its flat timing
eco-handoff:
	@$(eco_check_patch)
	@test '$(ECO_LEVEL)' = baffin_doa || { echo 'the hand-off views are the top'"'"'s'; exit 1; }
	@$(MAKE) --no-print-directory handoff-level HANDOFF_TOP=$(ECO_DIR) CHECKS_TOP_SIGNOFF=$(ECO_SIGNOFF)

# The base layout check must refuse another DEF: here the change's own result, whose digest differs from the
# release's.
.PHONY: eco-base-selftest
eco-base-selftest:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.def,eco ECO=$(ECO))
	@if ( $(call eco_check_base,$(ECO),$(ECO_DIR)/6_final.def,$(ECO_DIR)/6_final.gds) ) > $(ECO_DIR)/reports/base_selftest.txt 2>&1; then \
	    echo 'eco-base-selftest: the base check took another DEF'; exit 1; \
	fi
	@cat $(ECO_DIR)/reports/base_selftest.txt
	@echo 'eco-base-selftest: the base check refused another DEF, as it must'

# The stage on the current top: a patch is taken on the layout whose digests it names and refused on any other. The
# check reads a patch header written here for the top's routed DEF and filled GDS, then eco/counter_mode.eco, which
# names release 1.2's top, and a header that names the top's GDS before fill; both must be refused.
.PHONY: eco-base-selftest-top
ECO_SELFTEST_DIR := $(ECO_BUILD)/base_selftest
ECO_SELFTEST_OTHER := eco/counter_mode.eco
eco-base-selftest-top:
	@$(call eco_require,$(TOP_BUILD)/6_final.def,baffin_doa-final)
	@$(call eco_require,$(TOP_BUILD)/6_final.gds,baffin_doa-final)
	@rm -rf $(ECO_SELFTEST_DIR) && mkdir -p $(ECO_SELFTEST_DIR)
	@printf 'level baffin_doa\nbase %s\nbase_gds %s\n' "$$(md5sum < $(TOP_BUILD)/6_final.def | cut -c1-32)" \
	    "$$(md5sum < $(TOP_BUILD)/6_final.gds | cut -c1-32)" > $(ECO_SELFTEST_DIR)/own.eco
	@( $(call eco_check_base,$(ECO_SELFTEST_DIR)/own.eco,$(TOP_BUILD)/6_final.def,$(TOP_BUILD)/6_final.gds) ) \
	    > $(ECO_SELFTEST_DIR)/own.txt 2>&1 || { cat $(ECO_SELFTEST_DIR)/own.txt; \
	    echo 'eco-base-selftest-top: the base check refused the layout that the patch names'; exit 1; }
	@cat $(ECO_SELFTEST_DIR)/own.txt
	@if ( $(call eco_check_base,$(ECO_SELFTEST_OTHER),$(TOP_BUILD)/6_final.def,$(TOP_BUILD)/6_final.gds) ) > $(ECO_SELFTEST_DIR)/other.txt 2>&1; \
	then echo 'eco-base-selftest-top: the base check took a patch written for another layout'; exit 1; fi
	@cat $(ECO_SELFTEST_DIR)/other.txt
	@printf 'level baffin_doa\nbase %s\nbase_gds %s\n' "$$(md5sum < $(TOP_BUILD)/6_final.def | cut -c1-32)" \
	    "$$(md5sum < $(TOP_BUILD)/6_unfilled.gds | cut -c1-32)" > $(ECO_SELFTEST_DIR)/unfilled.eco
	@if ( $(call eco_check_base,$(ECO_SELFTEST_DIR)/unfilled.eco,$(TOP_BUILD)/6_final.def,$(TOP_BUILD)/6_final.gds) ) \
	    > $(ECO_SELFTEST_DIR)/unfilled.txt 2>&1; \
	then echo 'eco-base-selftest-top: the base check took a patch written for the layout without its fill'; exit 1; fi
	@cat $(ECO_SELFTEST_DIR)/unfilled.txt
	@echo 'eco-base-selftest-top: the base check took the named layout and refused another, as it must'

# Decks on a changed top's GDS, beside its sign-off: the kit's extra DRC rules and its density rules, each from a
# copy of the top's configuration with the deck turned on and the change's layout in place, and the stricter antenna
# deck (flow/signoff.mk). Each takes long on one core and writes a folder of its own.
.PHONY: eco-decks eco-drc-extra eco-density eco-antenna-strict
ECO_DECKS := $(ECO_DIR)/decks
eco-decks: eco-drc-extra eco-density eco-antenna-strict

# $(call eco_deck_config,SED_SCRIPT,LINE_EXPECTED,NAME)
eco_deck_config = mkdir -p $(ECO_DECKS) && \
    sed -e '$(1)' -e '/^design = /i name = "baffin_doa"' signoff/baffin_doa.toml > $(ECO_DECKS)/$(3).toml && \
    grep -q '^$(2)$$' $(ECO_DECKS)/$(3).toml && signoff validate $(ECO_DECKS)/$(3).toml

eco-drc-extra:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@$(call eco_deck_config,s/^extra_rules = false/extra_rules = true/,extra_rules = true,drc_extra)
	signoff run $(ECO_DECKS)/drc_extra.toml -D layout=$(ECO_DIR) --only drc --out $(ECO_DECKS)/drc_extra -v

eco-density:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@mkdir -p $(ECO_DECKS)
	grep -q '^density = true' signoff/baffin_doa.toml
	signoff run signoff/baffin_doa.toml -D layout=$(ECO_DIR) --only drc --out $(ECO_DECKS)/density -v

eco-antenna-strict: $(ANTENNA_STRICT_DIR)/strict.drc
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@mkdir -p $(ECO_DECKS)
	klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc -rd input=$(abspath $(ECO_DIR)/6_final.gds) -rd topcell=baffin_doa \
	    -rd report=$(abspath $(ECO_DECKS))/antenna_strict.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ECO_DECKS)/antenna_strict.log 2>&1
	$(PYTHON) verify/antenna/antenna_report.py $(ECO_DECKS)/antenna_strict.lyrdb

# The comparison must fail on a change that moves one Activ fill shape by 1 um: here a copy of the change's GDS
.PHONY: eco-base-layers-selftest
eco-base-layers-selftest:
	@$(eco_check_patch)
	@$(call eco_require,$(ECO_DIR)/6_final.gds,eco ECO=$(ECO))
	@$(PYTHON) verify/fill/move_fill.py $(ECO_DIR)/6_final.gds $(ECO_DIR)/activ_moved.gds --top $(ECO_LEVEL) --layer 1 --by 1.0
	@if $(PYTHON) verify/eco/compare_base_layers.py --release $(ECO_COPY)/6_final.gds \
	    --release-md5 $$(sed -n 's/^[[:space:]]*base_gds[[:space:]]\{1,\}\([0-9a-f]\{32\}\).*/\1/p' $(ECO)) \
	    --changed $(ECO_DIR)/activ_moved.gds --top $(ECO_LEVEL) > $(ECO_DIR)/reports/base_layers_selftest.txt 2>&1; \
	then echo 'eco-base-layers-selftest: the comparison took a moved Activ fill shape'; exit 1; fi
	@grep '^FAIL base layers' $(ECO_DIR)/reports/base_layers_selftest.txt
	@rm -f $(ECO_DIR)/activ_moved.gds
	@echo 'eco-base-layers-selftest: the comparison failed on one Activ fill shape moved by 1 um, as it must'
