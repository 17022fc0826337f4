# Baffin-DOA build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

PYTHON ?= python3
STAMP := $(PYTHON) flow/common/stamp.py

# The machine's kit and the OpenROAD flow scripts, whose IHP SG13G2 platform
# gives the RC, extraction and layer-map files
$(foreach var,PDK_ROOT FLOW_HOME,$(if $(wildcard $($(var))),,$(error $(var) must name an existing folder (now '$($(var))'))))

include tools/tools.mk

.PHONY: all FORCE rot_tile-synth rot_tile-floorplan rot_tile-place rot_tile-report \
    rot_tile-check rot_tile-abstract rot_tile-clean \
    rot_tile-cts rot_tile-global-route rot_tile-route rot_tile-final rot_tile-views rot_tile-signoff

all: rot_tile-place

# Rotation tile

include flow/rot_tile/config.mk

# The settings are taken here, so that a later include that uses the same
# names does not change what the tile's stages see.
$(foreach name,$(TILE_SETTINGS),$(eval TILE_VALUE.$(name) := $($(name))))
TILE_ENV := env STAGE_DIR=$(TILE_BUILD) FLOW_SDC=$(TILE_BUILD)/flow.sdc \
    ABSTRACT_SDC=$(TILE_BUILD)/abstract.sdc \
    $(foreach name,$(TILE_SETTINGS),$(name)='$(TILE_VALUE.$(name))')
tile_settings = $(foreach name,$(1),--set '$(name)=$(TILE_VALUE.$(name))')
tile_run = echo 'rot_tile: $(1)'; $(TILE_ENV) $(2) $(PNR) $(TILE_BUILD)/logs/$(1).log flow/rot_tile/$(3) > /dev/null \
    || { tail -20 $(TILE_BUILD)/logs/$(1).log; exit 1; }

TILE_COMMON := flow/common/stage.tcl $(TILE_BUILD)/flow.sdc

rot_tile-synth: $(TILE_BUILD)/1_synth.v
rot_tile-floorplan: $(TILE_BUILD)/4_power_grid.odb
rot_tile-place: $(TILE_BUILD)/7_detail_place.odb $(TILE_BUILD)/reports/7_detail_place.summary.txt
rot_tile-report: $(TILE_BUILD)/reports/7_detail_place.summary.txt
rot_tile-cts: $(TILE_BUILD)/8_cts.odb $(TILE_BUILD)/reports/8_cts.summary.txt
rot_tile-global-route: $(TILE_BUILD)/9_global_route.odb $(TILE_BUILD)/reports/9_global_route.summary.txt
rot_tile-route: $(TILE_BUILD)/11_clock_slew.odb $(TILE_BUILD)/reports/11_clock_slew.summary.txt
rot_tile-final: $(TILE_BUILD)/12_final.odb $(TILE_BUILD)/6_final.gds
rot_tile-abstract: rot_tile-views

$(TILE_BUILD)/logs $(TILE_BUILD)/reports:
	mkdir -p $@

# The flow times functional mode with test_mode and scan_en free, so that the
# shift paths get hold repair too, and with the shift mode's earlier inputs.
# The views for the top leave the drivers out.
$(TILE_BUILD)/flow.sdc: constraints/rot_tile/func.sdc flow/rot_tile/shift_hold.sdc | $(TILE_BUILD)/logs
	grep -v '^set_case_analysis' $< > $@
	cat flow/rot_tile/shift_hold.sdc >> $@
$(TILE_BUILD)/abstract.sdc: constraints/rot_tile/func.sdc | $(TILE_BUILD)/logs
	grep -v '^set_driving_cell' $< > $@

# synthesis
$(TILE_BUILD)/rtl.f: FORCE | $(TILE_BUILD)/logs
	@printf '%s\n' $(TILE_RTL) > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

$(TILE_BUILD)/1_synth.stamp: $(TILE_BUILD)/rtl.f FORCE
	@$(STAMP) $@ --set 'SYNTH_DONT_USE=$(SYNTH_DONT_USE)' $(TILE_RTL) $< tools/synth.tcl \
	    constraints/rot_tile/func.sdc $(TILE_VALUE.SLOW_LIB)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	@echo 'rot_tile: 1_synth'
	@$(SYNTHESIZE) top rot_tile files $(TILE_BUILD)/rtl.f libs $(TILE_VALUE.SLOW_LIB) \
	    lefs '$(TILE_VALUE.TECH_LEF) $(TILE_VALUE.CELL_LEF)' sdc constraints/rot_tile/func.sdc \
	    dont_use '$(SYNTH_DONT_USE)' reports $(TILE_BUILD)/reports out $@ \
	    > $(TILE_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TILE_BUILD)/logs/1_synth.log

# Each layout stage reruns when the content of its script, settings or input
# changes, not their dates. Arguments: stage, input stage, further inputs,
# settings.
define layout_stage
$(TILE_BUILD)/$(1).stamp: $(TILE_BUILD)/$(2).odb $(TILE_COMMON) FORCE
	@$(STAMP) $$@ $(call tile_settings,$(4) PNR_DONT_USE) flow/rot_tile/$(1).tcl \
	    $(TILE_COMMON) $(TILE_BUILD)/$(2).def $(3)

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).stamp | $(TILE_BUILD)/logs
	@$$(call tile_run,$(1),,$(1).tcl)
endef

$(TILE_BUILD)/2_floorplan.stamp: $(TILE_BUILD)/1_synth.v $(TILE_COMMON) FORCE
	@$(STAMP) $@ $(call tile_settings,CORE_UTILIZATION DIE_WIDTH DIE_WIDTH_MIN DIE_WIDTH_MAX \
	    PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL SCAN_FLOPS SCAN_CHAINS SPARE_SPEC PNR_DONT_USE) \
	    flow/rot_tile/2_floorplan.tcl flow/rot_tile/floorplan.py flow/common/spares.py $(TILE_COMMON) $< \
	    $(TILE_VALUE.SRAM_LEF) $(TILE_VALUE.TECH_LEF) $(TILE_VALUE.SPARE_SPEC)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp | $(TILE_BUILD)/logs
	@$(TILE_ENV) $(PYTHON) flow/rot_tile/floorplan.py $(TILE_BUILD)/1_synth.v \
	    $(TILE_BUILD)/outline.tcl $(TILE_BUILD)/outline.json
	@$(call tile_run,2_floorplan,,2_floorplan.tcl)

$(eval $(call layout_stage,3_scan_swap,2_floorplan,flow/common/scan.tcl flow/common/ties.tcl,SCAN_FLOPS))
$(eval $(call layout_stage,4_power_grid,3_scan_swap,,RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET))
$(eval $(call layout_stage,5_global_place,4_power_grid,,MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY))
$(eval $(call layout_stage,6_scan_stitch,5_global_place,flow/common/scan.tcl flow/common/spares.tcl \
    $(TILE_VALUE.SPARE_SPEC),SCAN_CHAINS SPARE_SPEC))
$(eval $(call layout_stage,7_detail_place,6_scan_stitch,flow/common/fanout_tree.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call layout_stage,8_cts,7_detail_place,flow/common/clock_ahead.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_SLEW_AIM CLOCK_AHEAD_SPREAD CLOCK_AHEAD_LATER SETUP_MARGIN \
    HOLD_MARGIN))
$(eval $(call layout_stage,9_global_route,8_cts,flow/rot_tile/routing_layers.tcl,MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS SETUP_MARGIN HOLD_MARGIN HOLD_REPAIR_OPTIONS))
$(eval $(call layout_stage,10_detail_route,9_global_route,flow/rot_tile/routing_layers.tcl,MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS))
$(eval $(call layout_stage,11_antenna,10_detail_route,flow/rot_tile/routing_layers.tcl,MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS DIODE_CELL ANTENNA_MARGIN))
$(eval $(call layout_stage,11_clock_slew,11_antenna,flow/rot_tile/routing_layers.tcl flow/common/clock_slew.tcl \
    flow/common/parasitics.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENTS DIODE_CELL \
    ANTENNA_MARGIN CLOCK_SLEW_TARGET RCX_RULES))
$(eval $(call layout_stage,12_final,11_clock_slew,,FILL_CELLS))

# The GDS takes the cells' own layouts in place of their LEF views.
$(TILE_BUILD)/6_unfilled.gds: $(TILE_BUILD)/12_final.odb flow/common/def2gds.py
	@echo 'rot_tile: 6_unfilled.gds'
	@$(PYTHON) flow/common/def2gds.py --def $(TILE_BUILD)/6_final.def --top rot_tile \
	    --lef $(TILE_VALUE.TECH_LEF) --lef $(TILE_VALUE.CELL_LEF) --map $(TILE_VALUE.LAYER_MAP) \
	    --gds $(TILE_VALUE.CELL_GDS) --gds $(TILE_VALUE.SRAM_GDS) --out $@ \
	    > $(TILE_BUILD)/logs/6_final_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_final_gds.log; exit 1; }

# Fill in the GDS alone, kept out of the lanes that the tile's abstract leaves to the top's wires
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_unfilled.gds $(TILE_BUILD)/views/rot_tile.lef flow/common/fill.py \
        flow/rot_tile/fill.toml
	@echo 'rot_tile: 6_final.gds with fill'
	@$(PYTHON) flow/common/fill.py --gds $< --def $(TILE_BUILD)/6_final.def --top rot_tile \
	    --lef $(TILE_VALUE.TECH_LEF) --lef $(TILE_VALUE.CELL_LEF) --map $(TILE_VALUE.LAYER_MAP) \
	    --settings flow/rot_tile/fill.toml --abstract $(TILE_BUILD)/views/rot_tile.lef \
	    --report $(TILE_BUILD)/reports/fill.txt --out $@ \
	    > $(TILE_BUILD)/logs/fill.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/fill.log; exit 1; }

# reports of a stage
$(TILE_BUILD)/reports/%.summary.txt: $(TILE_BUILD)/%.odb flow/rot_tile/report.tcl flow/rot_tile/routing_layers.tcl \
    flow/common/parasitics.tcl | $(TILE_BUILD)/reports
	@$(call tile_run,report_$*,REPORT_STAGE=$*,report.tcl)
	@head -4 $@

rot_tile-check: $(TILE_BUILD)/7_detail_place.odb
	$(PYTHON) flow/common/check_floorplan.py $(TILE_BUILD)/7_detail_place.def

# Views for the top, from the routed tile. Each corner is written in a
# session of its own.
TILE_ABSTRACT_STAGE ?= 12_final

$(TILE_BUILD)/views/rot_tile_written.lef $(TILE_BUILD)/views/rot_tile_slow.lib &: \
        $(TILE_BUILD)/$(TILE_ABSTRACT_STAGE).odb $(TILE_BUILD)/abstract.sdc flow/rot_tile/abstract.tcl \
        flow/common/parasitics.tcl
	@$(call tile_run,abstract_slow,ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) ABSTRACT_CORNER=slow,abstract.tcl)

# The abstract writer covers each layer over the pins too, so the view build
# opens a lane from the edge to each signal pin, and checks that every pin can
# be reached on its layer.
$(TILE_BUILD)/views/rot_tile.lef: $(TILE_BUILD)/views/rot_tile_written.lef flow/common/abstract_lanes.py \
        verify/abstract/check_abstract.py
	@$(PYTHON) flow/common/abstract_lanes.py $< $@.new --margin $(ABSTRACT_LANE_MARGIN)
	@$(PYTHON) verify/abstract/check_abstract.py --tech $(TECH_LEF) $@.new
	@mv $@.new $@

$(TILE_BUILD)/views/rot_tile_typical.lib: $(TILE_BUILD)/views/rot_tile_slow.lib
	@$(call tile_run,abstract_typical,ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) ABSTRACT_CORNER=typical,abstract.tcl)

$(TILE_BUILD)/views/rot_tile_fast.lib: $(TILE_BUILD)/views/rot_tile_typical.lib
	@$(call tile_run,abstract_fast,ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) ABSTRACT_CORNER=fast,abstract.tcl)

rot_tile-views: $(TILE_BUILD)/views/rot_tile.lef $(TILE_BUILD)/views/rot_tile_slow.lib \
    $(TILE_BUILD)/views/rot_tile_typical.lib $(TILE_BUILD)/views/rot_tile_fast.lib

# sign-off of the routed tile, in a folder of its own
SIGNOFF_JOBS ?= 8
rot_tile-signoff: $(TILE_BUILD)/6_final.gds
	signoff run signoff/rot_tile.toml --out $(TILE_BUILD)/signoff -j $(SIGNOFF_JOBS)

rot_tile-clean:
	rm -rf $(TILE_BUILD)

# Top level, whose rules plug into this file
-include flow/baffin_doa/rules.mk

# The project's own netlist checks
include flow/verify.mk
include flow/checks.mk
include flow/fill_timing.mk

# Continuous-integration checks
include flow/ci.mk

# Pin order of each level for integration, from its routed layout
.PHONY: rot_tile-pins baffin_doa-pins
rot_tile-pins: $(TILE_BUILD)/6_final.gds
	$(PYTHON) flow/common/pin_order.py $(TILE_BUILD)/6_final.def doc/views/rot_tile_pins.csv \
	    --source "the routed tile"
baffin_doa-pins: $(TOP_BUILD)/6_final.gds
	$(PYTHON) flow/common/pin_order.py $(TOP_BUILD)/6_final.def doc/views/baffin_doa_pins.csv \
	    --source "the routed top"

# Views for integration
include flow/handoff.mk

# Whole sign-off
include flow/signoff.mk

# Metal-only changes on the spare cells
include flow/eco.mk

# CI gate on the tile's global placement: constraints, placement, supplies
.PHONY: rot_tile-gate
rot_tile-gate: $(TILE_BUILD)/7_detail_place.odb
	@$(call tile_run,gate_check,,gate_check.tcl)
	@grep -h "FAIL\|gate check\|not found\|STA-" $(TILE_BUILD)/logs/gate_check.log | head -20
	@! grep -q "not found" $(TILE_BUILD)/logs/gate_check.log || { echo "FAIL: a constraint matches nothing"; exit 1; }
	@grep -q "gate check: PASS" $(TILE_BUILD)/logs/gate_check.log
