# baffin_doa synthesis, floorplan and placement

TOP_BUILD := build/baffin_doa
TOP_FLOW := flow/baffin_doa
TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit and macros
TOP_TECH_LEF := $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
TOP_CELL_LEF := $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
TOP_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MEMORY_LEFS := $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/sg13g2_sram/lef/$(memory).lef)
TOP_SLOW_LIBS := $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
TOP_FAST_LIBS := $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/sg13g2_sram/lib/$(memory)_fast_1p32V_m55C.lib)
TOP_RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The routed tile's views come from rot_tile-views. They are read where they lie and stamped by content, so that
# the top's stages never start the tile's flow. The top routes against the tile's abstract as the view build
# wrote it.
TOP_TILE_VIEWS ?= build/rot_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/rot_tile.lef
TOP_TILE_LIB ?= $(wildcard $(TOP_TILE_VIEWS)/rot_tile_slow.lib)
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/rot_tile_fast.lib

# The clock tree takes the tile's insertion from the tile's own sign-off, so rot_tile-signoff must have run.
TOP_TILE_REPORT ?= build/rot_tile/signoff/report.json

# Synthesis
TOP_RTL := rtl/baffin_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/rot_tile.sv
TOP_SDC := constraints/baffin_doa/func.sdc
TOP_SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2
TOP_SYNTH_THREADS := 4
TOP_THREADS ?= 4

# Stage environment
TOP_STAGE_ENV = STAGE_DIR=$(TOP_BUILD) \
    TOP_THREADS=$(TOP_THREADS) \
    TECH_LEF=$(TOP_TECH_LEF) \
    CELL_LEF=$(TOP_CELL_LEF) \
    MACRO_LEFS="$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF)" \
    SLOW_LIBS="$(TOP_SLOW_LIBS) $(TOP_TILE_LIB)" \
    FAST_LIBS="$(TOP_FAST_LIBS) $(TOP_TILE_FAST_LIB)" \
    FLOW_SDC=$(TOP_BUILD)/flow.sdc \
    SIGNOFF_SDC=$(TOP_SDC) \
    RC_FILE=$(TOP_RC_FILE) \
    RCX_RULES=$(TOP_RCX_RULES) \
    ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
    NETLIST=$(TOP_BUILD)/1_synth.v \
    PLAN_TCL=$(TOP_BUILD)/floorplan_plan.tcl \
    TILE_REPORT=$(TOP_TILE_REPORT) \
    SPARE_SPEC=$(SPARE_SPEC)

TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(TOP_BUILD)/flow.sdc

# One layout stage: log name, script
top_stage = $(TOP_STAGE_ENV) $(PNR) $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(2) > /dev/null \
    || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }

.PHONY: baffin_doa-synth baffin_doa-floorplan baffin_doa-place baffin_doa-check baffin_doa-cts \
    baffin_doa-global-route baffin_doa-route baffin_doa-final baffin_doa-signoff FORCE

baffin_doa-synth: $(TOP_BUILD)/1_synth.v
baffin_doa-floorplan: $(TOP_BUILD)/2_floorplan.odb
baffin_doa-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/3_place_timing.txt
baffin_doa-cts: $(TOP_BUILD)/4_cts.odb
baffin_doa-global-route: $(TOP_BUILD)/5_global_route.odb
baffin_doa-route: $(TOP_BUILD)/5_clock_slew.odb
baffin_doa-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final_timing.txt $(TOP_BUILD)/reports/layout.png
baffin_doa-check: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/1_synth.v
	python3 $(TOP_FLOW)/check_floorplan.py --settings $(TOP_FLOW)/settings.tcl --netlist $(TOP_BUILD)/1_synth.v \
	    --lef $(TOP_CELL_LEF) $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) $<

$(TOP_BUILD)/logs:
	mkdir -p $@ $(TOP_BUILD)/reports

$(TOP_BUILD)/tile_views.stamp: $(TOP_TILE_LEF) FORCE | $(TOP_BUILD)/logs
	@python3 flow/common/stamp.py $@ --set 'TOP_TILE_LEF=$(TOP_TILE_LEF)' --set 'TOP_TILE_LIB=$(TOP_TILE_LIB)' \
	    $(wildcard $(TOP_TILE_LEF) $(TOP_TILE_LIB))

# Layout repairs the test inputs only where no case analysis holds them, so the flow's constraints leave it out.
# The shift paths then get their hold repair in the same runs.
$(TOP_BUILD)/flow.sdc: $(TOP_SDC) $(TOP_FLOW)/flow_limits.sdc | $(TOP_BUILD)/logs
	grep -v '^set_case_analysis' $< > $@
	cat $(TOP_FLOW)/flow_limits.sdc >> $@

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_BUILD)/tile_views.stamp
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_BUILD)/1_synth_files.f
	$(SYNTHESIZE) threads $(TOP_SYNTH_THREADS) top baffin_doa files $(TOP_BUILD)/1_synth_files.f \
	    libs "$(strip $(TOP_SLOW_LIBS) $(TOP_TILE_LIB))" lefs "$(TOP_TECH_LEF) $(TOP_CELL_LEF)" \
	    blackboxes rot_tile dont_use "$(TOP_SYNTH_DONT_USE)" sdc $(TOP_SDC) \
	    reports $(TOP_BUILD)/reports out $@ > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }

$(TOP_BUILD)/floorplan_plan.tcl: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/tile_views.stamp $(TOP_FLOW)/floorplan.py \
    $(TOP_FLOW)/settings.tcl $(SPARE_SPEC) flow/common/spares.py
	@test -f $(TOP_TILE_LEF) || { echo "$(TOP_TILE_LEF) is missing: make rot_tile-views first"; exit 1; }
	python3 $(TOP_FLOW)/floorplan.py --settings $(TOP_FLOW)/settings.tcl --netlist $< \
	    --lef $(TOP_CELL_LEF) $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) \
	    --spares $(SPARE_SPEC) --tcl $@ --json $(TOP_BUILD)/floorplan_plan.json

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan_plan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl \
    $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/query.tcl $(TOP_COMMON)
	$(call top_stage,2_floorplan,floorplan.tcl)

$(TOP_BUILD)/3_global_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/global_place.tcl flow/common/ties.tcl $(TOP_COMMON)
	$(call top_stage,3_global_place,global_place.tcl)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_global_place.odb $(TOP_FLOW)/scan_stitch.tcl flow/common/scan_order.py \
    flow/common/spares.tcl $(SPARE_SPEC) $(TOP_COMMON)
	$(call top_stage,3_scan,scan_stitch.tcl)

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def &: $(TOP_BUILD)/3_scan.odb $(TOP_FLOW)/detail_place.tcl flow/common/fanout_tree.tcl \
    $(TOP_FLOW)/query.tcl $(TOP_COMMON)
	$(call top_stage,3_place,detail_place.tcl)

$(TOP_BUILD)/reports/3_place_timing.txt: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/report.tcl $(TOP_COMMON) $(TOP_SDC)
	$(call top_stage,3_place_timing,report.tcl)

# Clock tree and repair at both corners
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl flow/common/clock_ahead.tcl $(TOP_FLOW)/query.tcl \
    $(TOP_COMMON) $(TOP_TILE_FAST_LIB) $(TOP_TILE_REPORT)
	$(call top_stage,4_cts,cts.tcl)

# Routing
$(TOP_BUILD)/5_global_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route.tcl \
    $(TOP_FLOW)/query.tcl $(TOP_COMMON)
	$(call top_stage,5_global_route,global_route.tcl)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_global_route.odb $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/route.tcl $(ROUTED_REPAIR_HOOK) \
        flow/common/parasitics.tcl $(TOP_COMMON)
	$(call top_stage,5_route,detail_route.tcl)

# Fill, final database, timing on extracted wires and the merged GDS
TOP_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
TOP_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
TOP_CELL_GDS := $(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_MEMORY_GDS := $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/sg13g2_sram/gds/$(memory).gds)
TOP_TILE_GDS ?= build/rot_tile/6_final.gds

$(TOP_BUILD)/5_clock_slew.odb: $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/clock_slew.tcl $(TOP_FLOW)/route.tcl \
        flow/common/clock_slew.tcl flow/common/parasitics.tcl $(TOP_COMMON)
	$(call top_stage,5_clock_slew,clock_slew.tcl)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def &: $(TOP_BUILD)/5_clock_slew.odb $(TOP_FLOW)/final.tcl $(TOP_COMMON)
	$(call top_stage,6_final,final.tcl)

$(TOP_BUILD)/reports/6_final_timing.txt: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/final_report.tcl flow/common/parasitics.tcl $(TOP_FLOW)/clock.tcl \
    $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_REPORT)
	$(call top_stage,6_final_report,final_report.tcl)

$(TOP_BUILD)/6_unfilled.gds: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/merge_gds.py $(TOP_TILE_GDS)
	python3 $(TOP_FLOW)/merge_gds.py --def $< --top baffin_doa --lef $(TOP_TECH_LEF) --lef $(TOP_CELL_LEF) \
	    $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) --map $(TOP_LAYER_MAP) \
	    $(foreach gds,$(TOP_CELL_GDS) $(TOP_MEMORY_GDS),--gds $(gds)) --block $(TOP_TILE_GDS) --out $@ \
	    > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_final_gds.log; exit 1; }

# Fill in the GDS alone: Activ and GatPoly in the rows left free, metal around the tiles and memories and, on the
# layers that they leave to the top, over them
TOP_FILL_SETTINGS := $(TOP_FLOW)/fill.toml
TOP_TILE_DEF ?= build/rot_tile/6_final.def
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_unfilled.gds flow/common/fill.py $(TOP_FILL_SETTINGS) $(TOP_TILE_DEF)
	python3 flow/common/fill.py --gds $< --def $(TOP_BUILD)/6_final.def --top baffin_doa --lef $(TOP_TECH_LEF) \
	    --lef $(TOP_CELL_LEF) $(foreach lef,$(TOP_MEMORY_LEFS) $(TOP_TILE_LEF),--lef $(lef)) --map $(TOP_LAYER_MAP) \
	    --settings $(TOP_FILL_SETTINGS) --block-def rot_tile=$(TOP_TILE_DEF) --report $(TOP_BUILD)/reports/fill.txt --out $@ \
	    > $(TOP_BUILD)/logs/fill.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/fill.log; exit 1; }

# Picture of the final layout, drawn by OpenROAD without a display
$(TOP_BUILD)/reports/layout.png: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ DEF=$< LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_MEMORY_LEFS) $(TOP_TILE_LEF)" \
	    openroad -no_init -no_splash -threads 1 -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Sign-off, which needs the tile's own run first
TOP_SIGNOFF_JOBS ?= 4
baffin_doa-signoff: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def
	signoff run signoff/baffin_doa.toml --out $(TOP_BUILD)/signoff -j $(TOP_SIGNOFF_JOBS)
