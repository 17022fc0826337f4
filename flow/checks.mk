# Power at three loads and flat timing across the hierarchy

include tools/checks.mk

.PHONY: power-ratios flat-timing checks-force

# one heavy run at a time, also under make -j
.NOTPARALLEL: power-ratios flat-timing

CHECKS_BUILD := build/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# The checks read the final netlists and parasitics that each level's sign-off run wrote, and never start a flow.
CHECKS_TOP_SIGNOFF ?= build/baffin_doa/signoff
CHECKS_TILE_SIGNOFF ?= build/rot_tile/signoff
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_SIGNOFF)/layout/final.v
CHECKS_TOP_PARASITICS ?= $(CHECKS_TOP_SIGNOFF)/parasitics
CHECKS_TILE_PARASITICS ?= $(CHECKS_TILE_SIGNOFF)/parasitics
CHECKS_SDC ?= constraints/baffin_doa/func.sdc

# Corners: Liberty names of the cells and the memories, and the extracted corner
CHECKS_CORNER.slow := slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
CHECKS_CORNER.typical := typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C
CHECKS_CORNER.fast := fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C
checks_libs = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(word 1,$(CHECKS_CORNER.$(1))).lib \
    $(foreach memory,$(CHECKS_MEMORIES),$(CHECKS_KIT)/sg13g2_sram/lib/$(memory)_$(word 2,$(CHECKS_CORNER.$(1))).lib)
checks_top_spef = $(CHECKS_TOP_PARASITICS)/$(word 3,$(CHECKS_CORNER.$(1))).spef
checks_tile_spef = $(CHECKS_TILE_PARASITICS)/$(word 3,$(CHECKS_CORNER.$(1))).spef

checks_require = for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# Limits of the specification
POWER_IDLE_LIMIT := 0.15
POWER_QUARTER_LIMIT := 0.40
POWER_ANNOTATED_MIN := 0.90
# Release 2.0 may spend 3% more energy per update than release 1.3 (run 039) at each load, at 8.0 ns
POWER_LIMITS_MW := workload:151.4 quarter:47.1 idle:7.42
# Release 2.2 stops the tiles' clocks in idle, and may add at most 0.5% to release 2.1's figures under load (run 047)
POWER_RELEASE_LIMITS_MW := workload:148.1 quarter:46.2 idle:4.5
FLAT_INSERTION_LIMIT := 4.6
FLAT_SKEW_LIMIT := 0.7
FLAT_TILE_SKEW_LIMIT := 0.2

# Power
# Each window is in bench cycles from time zero and lies in the run's steady state.
POWER_BUILD := $(CHECKS_BUILD)/power
POWER_RUNS := workload quarter idle
POWER_WINDOW.workload := 2000 6000
POWER_WINDOW.quarter := 1000 3800
POWER_WINDOW.idle := 600 2600
POWER_TEST.workload := workload
POWER_TEST.quarter := quarter
POWER_TEST.idle := idle
POWER_SRAM_MODELS := $(foreach model,$(CHECKS_MEMORIES) RM_IHPSG13_1P_core_behavioral_bm_bist, \
    $(CHECKS_KIT)/sg13g2_sram/verilog/$(model).v)
POWER_SOURCES := $(POWER_BUILD)/cells/sg13g2_cells.v verify/scan/sg13g2_slgcp_1.sv $(POWER_SRAM_MODELS) \
    $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) tb/baffin_doa_port_checker.sv tb/baffin_doa_tb.sv \
    verify/power/power_harness.sv

# The kit's cell models do not run in the simulator's compiled build, so the cells come from the Liberty functions.
$(POWER_BUILD)/cells/sg13g2_cells.v: $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

$(POWER_BUILD)/files.f: checks-force
	@$(call checks_require,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST))
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL $(POWER_SOURCES) > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

$(POWER_BUILD)/obj/power_sim: $(POWER_BUILD)/files.f $(POWER_SOURCES) verify/power/power_main.cpp
	@echo 'power: harness on $(CHECKS_TOP_NETLIST) and $(CHECKS_TILE_NETLIST)'
	@rm -rf $(POWER_BUILD)/obj
	@$(call power_harness_build,$(POWER_BUILD)/files.f,$(POWER_BUILD)/obj,$(POWER_BUILD)/build.log) \
	    || { tail -20 $(POWER_BUILD)/build.log; exit 1; }

# Test and window of each run, rewritten only when they change
$(POWER_BUILD)/%.run: checks-force
	@mkdir -p $(dir $@)
	@echo '$(POWER_TEST.$*) $(POWER_WINDOW.$*)' > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

# Activity of one run over its window. The bench must pass on the netlist, or its activity means nothing.
$(POWER_BUILD)/%/window.saif: $(POWER_BUILD)/%.run $(POWER_BUILD)/obj/power_sim verify/power/saif_window.py
	@echo 'power: $* run (+test=$(POWER_TEST.$*)), cycles $(word 1,$(POWER_WINDOW.$*)) to $(word 2,$(POWER_WINDOW.$*))'
	@rm -rf $(POWER_BUILD)/$*
	@mkdir -p $(POWER_BUILD)/$*
	@$(POWER_BUILD)/obj/power_sim +test=$(POWER_TEST.$*) +period_ns=8.0 $(power_harness_plusargs) \
	    +window_start=$(word 1,$(POWER_WINDOW.$*)) +window_end=$(word 2,$(POWER_WINDOW.$*)) \
	    +saif_prefix=$(POWER_BUILD)/$*/activity > $(POWER_BUILD)/$*/run.log 2>&1 \
	    || { tail -20 $(POWER_BUILD)/$*/run.log; exit 1; }
	@grep '^WINDOW' $(POWER_BUILD)/$*/run.log
	@grep -q '^BENCH PASS' $(POWER_BUILD)/$*/run.log || { echo '$* run failed on the netlist'; exit 1; }
	@$(PYTHON) verify/power/saif_window.py $(POWER_BUILD)/$*/activity_before.saif \
	    $(POWER_BUILD)/$*/activity_through.saif $@
	@rm $(POWER_BUILD)/$*/activity_before.saif $(POWER_BUILD)/$*/activity_through.saif

.PRECIOUS: $(POWER_BUILD)/%.run $(POWER_BUILD)/%/window.saif

# The power session takes seconds, so it runs on every call and always reads the inputs named now.
$(POWER_BUILD)/%/figures.txt: $(POWER_BUILD)/%/window.saif checks-force
	@$(call checks_require,$(CHECKS_SDC) $(call checks_libs,typical) $(call checks_top_spef,typical) \
	    $(call checks_tile_spef,typical))
	@rm -f $@
	@env POWER_LIBS="$(call checks_libs,typical)" POWER_NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	    POWER_SDC=$(CHECKS_SDC) POWER_TOP_SPEF=$(call checks_top_spef,typical) \
	    POWER_TILE_SPEF=$(call checks_tile_spef,typical) POWER_SAIF=$< POWER_SAIF_SCOPE=$(power_saif_scope) \
	    POWER_OUT=$(POWER_BUILD)/$* $(call checks_session,verify/power/power.tcl,$(POWER_BUILD)/$*/power.log) \
	    || { tail -20 $(POWER_BUILD)/$*/power.log; exit 1; }
	@test -f $@ || { tail -20 $(POWER_BUILD)/$*/power.log; exit 1; }

# Power split by kind of cell, from the runs' per-cell reports. The split must
# also fail on an idle run whose per-cell report lost its last line.
POWER_SPLIT = $(PYTHON) verify/power/power_split.py --top-netlist $(CHECKS_TOP_NETLIST) \
    --tile-netlist $(CHECKS_TILE_NETLIST) --top-synth $(TOP_BUILD)/1_synth.v --tile-synth $(TILE_BUILD)/1_synth.v

.PHONY: power-split
# The split reads the same runs, and is made whether or not a ratio or limit is missed.
power-split: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt)
	@$(POWER_SPLIT) --build $(POWER_BUILD) --rst $(POWER_BUILD)/split.rst | tee $(POWER_BUILD)/split.txt
	@rm -rf $(POWER_BUILD)/damaged && mkdir -p $(POWER_BUILD)/damaged/idle
	@cp $(POWER_BUILD)/idle/power.rpt $(POWER_BUILD)/idle/memories.rpt $(POWER_BUILD)/damaged/idle/
	@sed '$$d' $(POWER_BUILD)/idle/instances.rpt > $(POWER_BUILD)/damaged/idle/instances.rpt
	@! $(POWER_SPLIT) --build $(POWER_BUILD)/damaged --runs idle > $(POWER_BUILD)/damaged/split.txt
	@grep '^FAIL' $(POWER_BUILD)/damaged/split.txt
	@echo 'power-split: the split failed on the damaged report, as it must'

power-ratios: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt)
	@$(PYTHON) verify/power/power_ratios.py --build $(POWER_BUILD) --idle-limit $(POWER_IDLE_LIMIT) \
	    --quarter-limit $(POWER_QUARTER_LIMIT) --annotated-min $(POWER_ANNOTATED_MIN) --limits $(POWER_LIMITS_MW) $(POWER_RELEASE_LIMITS_MW) \
	    --runs $(foreach run,$(POWER_RUNS),$(run):$(POWER_TEST.$(run)):$(word 1,$(POWER_WINDOW.$(run))):$(word 2,$(POWER_WINDOW.$(run))))

# Flat timing
FLAT_BUILD := $(CHECKS_BUILD)/flat

# $(call flat_corner_rule,CORNER)
define flat_corner_rule
$(FLAT_BUILD)/$(1)/figures.txt: checks-force
	@$$(call checks_require,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(CHECKS_SDC) $(call checks_libs,$(1)) \
	    $(call checks_top_spef,$(1)) $(call checks_tile_spef,$(1)))
	@echo 'flat timing: $(1) corner'
	@rm -rf $(FLAT_BUILD)/$(1)
	@mkdir -p $(FLAT_BUILD)/$(1)
	@env FLAT_LIBS="$(call checks_libs,$(1))" FLAT_NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	    FLAT_SDC=$(CHECKS_SDC) FLAT_TOP_SPEF=$(call checks_top_spef,$(1)) FLAT_TILE_SPEF=$(call checks_tile_spef,$(1)) \
	    FLAT_OUT=$(FLAT_BUILD)/$(1) $$(call checks_session,verify/flat/flat_timing.tcl,$(FLAT_BUILD)/$(1)/timing.log) \
	    || { tail -20 $(FLAT_BUILD)/$(1)/timing.log; exit 1; }
	@! grep '^ERROR' $(FLAT_BUILD)/$(1)/timing.log
endef
$(foreach corner,slow fast,$(eval $(call flat_corner_rule,$(corner))))

flat-timing: $(FLAT_BUILD)/slow/figures.txt $(FLAT_BUILD)/fast/figures.txt
	@$(PYTHON) verify/flat/flat_check.py --build $(FLAT_BUILD) --insertion-limit $(FLAT_INSERTION_LIMIT) \
	    --skew-limit $(FLAT_SKEW_LIMIT) --tile-skew-limit $(FLAT_TILE_SKEW_LIMIT)

checks-force:

# Spare cells
# Each final layout's groups are counted against their description, with the reach. The self-test leaves one group
# out of a copy of the tile's layout, on which the check must fail.
.PHONY: spares rot_tile-spares baffin_doa-spares spares-selftest
SPARES_BUILD := $(CHECKS_BUILD)/spares
SPARES_CHECK = $(PYTHON) verify/spares/check_spares.py --spec $(SPARE_SPEC) --lef $(CELL_LEF)
SPARES_TILE_STAGE ?= 12_final
SPARES_TILE_DEF = $(TILE_BUILD)/$(if $(filter 12_final,$(SPARES_TILE_STAGE)),6_final,$(SPARES_TILE_STAGE)).def

spares: rot_tile-spares baffin_doa-spares spares-selftest

rot_tile-spares: $(TILE_BUILD)/$(SPARES_TILE_STAGE).odb
	@mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level rot_tile --def $(SPARES_TILE_DEF) --report $(SPARES_BUILD)/rot_tile.txt

baffin_doa-spares: $(TOP_BUILD)/6_final.def
	@mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level baffin_doa --def $< --report $(SPARES_BUILD)/baffin_doa.txt

spares-selftest: $(TILE_BUILD)/$(SPARES_TILE_STAGE).odb
	@mkdir -p $(SPARES_BUILD)
	$(PYTHON) verify/spares/leave_out.py $(SPARES_TILE_DEF) 0 $(SPARES_BUILD)/group_left_out.def
	! $(SPARES_CHECK) --level rot_tile --def $(SPARES_BUILD)/group_left_out.def \
	    --report $(SPARES_BUILD)/group_left_out.txt
	grep -q '^FAIL: group 00: missing' $(SPARES_BUILD)/group_left_out.txt
	@echo "spares-selftest: the check fails on the tile with group 00 left out"

# Hold into the memories with colder cells
# The kit's fast views are at -40 C for the cells and -55 C for the SRAMs. It has no cell view at -55 C, so flat
# timing is run once more at the fast corner with every standard cell's early delay a further FLAT_COLD_SPEEDUP, an
# allowance we take for the 15 C, and the worst hold into the memories is printed.
.PHONY: flat-timing-cold
FLAT_COLD_BUILD := $(CHECKS_BUILD)/flat_cold
FLAT_COLD_SPEEDUP := 0.97
flat-timing-cold: checks-force
	@$(call checks_require,$(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(CHECKS_SDC) $(call checks_libs,fast) \
	    $(call checks_top_spef,fast) $(call checks_tile_spef,fast))
	@rm -rf $(FLAT_COLD_BUILD)
	@mkdir -p $(FLAT_COLD_BUILD)
	@cp $(CHECKS_SDC) $(FLAT_COLD_BUILD)/cold.sdc
	@echo 'set_timing_derate -early [expr {0.95 * $(FLAT_COLD_SPEEDUP)}] -cell_delay [get_lib_cells sg13g2_stdcell_fast_1p32V_m40C/*]' \
	    >> $(FLAT_COLD_BUILD)/cold.sdc
	@env FLAT_LIBS="$(call checks_libs,fast)" FLAT_NETLISTS="$(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)" \
	    FLAT_SDC=$(FLAT_COLD_BUILD)/cold.sdc FLAT_TOP_SPEF=$(call checks_top_spef,fast) \
	    FLAT_TILE_SPEF=$(call checks_tile_spef,fast) FLAT_OUT=$(FLAT_COLD_BUILD) \
	    $(call checks_session,verify/flat/flat_timing.tcl,$(FLAT_COLD_BUILD)/timing.log) \
	    || { tail -20 $(FLAT_COLD_BUILD)/timing.log; exit 1; }
	@! grep '^ERROR' $(FLAT_COLD_BUILD)/timing.log
	@$(PYTHON) -c "import csv, sys; rows = list(csv.DictReader(open(sys.argv[1]), delimiter='\t')); \
	    worst = min(rows, key=lambda row: float(row['hold_ns'])); \
	    print(f\"cold cells: hold into {len(rows)} memory inputs, worst {float(worst['hold_ns']):.3f} ns\", \
	    {key: value for key, value in worst.items() if key != 'hold_ns'})" $(FLAT_COLD_BUILD)/memory_feeds.tsv

# Transition limits at each level, in each mode and at each corner, on the final netlists and the parasitics of the
# levels' sign-off runs, the SDC's limit on clock paths among them. Any pin over a limit fails. The self-test gives
# the tile a copy of its functional SDC with the clock-path limit at 0.1 ns, on which the check must fail on clock
# pins.
.PHONY: slew-check slew-check-selftest
SLEW_BUILD := $(CHECKS_BUILD)/slew
SLEW_MODES := func shift
SLEW_CORNERS := slow typical fast
SLEW_TILE_VIEWS ?= $(TILE_BUILD)/views
slew_libs.rot_tile = $(call checks_libs,$(1))
slew_libs.baffin_doa = $(call checks_libs,$(1)) $(SLEW_TILE_VIEWS)/rot_tile_$(1).lib
slew_netlist.rot_tile := $(CHECKS_TILE_NETLIST)
slew_netlist.baffin_doa := $(CHECKS_TOP_NETLIST)
slew_spef.rot_tile = $(call checks_tile_spef,$(1))
slew_spef.baffin_doa = $(call checks_top_spef,$(1))

# $(call slew_rule,LEVEL,MODE,CORNER)
define slew_rule
$(SLEW_BUILD)/$(1)_$(2)_$(3).txt: checks-force
	@$$(call checks_require,$(slew_netlist.$(1)) constraints/$(1)/$(2).sdc $(call slew_libs.$(1),$(3)) \
	    $(call slew_spef.$(1),$(3)))
	@mkdir -p $(SLEW_BUILD)
	@rm -f $$@
	@env SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(word 3,$(CHECKS_CORNER.$(3))) \
	    SLEW_LIBS="$(call slew_libs.$(1),$(3))" SLEW_NETLISTS="$(slew_netlist.$(1))" \
	    SLEW_SDC=constraints/$(1)/$(2).sdc SLEW_SPEF=$(call slew_spef.$(1),$(3)) SLEW_OUT=$$@ \
	    $$(call checks_session,verify/slew/slew_check.tcl,$(SLEW_BUILD)/$(1)_$(2)_$(3).log) \
	    || { tail -20 $(SLEW_BUILD)/$(1)_$(2)_$(3).log; exit 1; }
	@test -s $$@ || { tail -20 $(SLEW_BUILD)/$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach level,rot_tile baffin_doa,$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),\
    $(eval $(call slew_rule,$(level),$(mode),$(corner))))))

SLEW_RESULTS := $(foreach level,rot_tile baffin_doa,$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),\
    $(SLEW_BUILD)/$(level)_$(mode)_$(corner).txt)))

slew-check: $(SLEW_RESULTS)
	@cat $^ | tee $(SLEW_BUILD)/summary.txt
	@test $$(grep -c ': 0 pins over; least slack ' $(SLEW_BUILD)/summary.txt) -eq $(words $^) \
	    || { echo 'slew-check: FAIL, pins over a transition limit'; exit 1; }
	@echo 'slew-check: PASS, no pin over a transition limit in $(words $^) runs'

slew-check-selftest: checks-force
	@$(call checks_require,$(CHECKS_TILE_NETLIST) $(call checks_libs,slow) $(call checks_tile_spef,slow))
	@mkdir -p $(SLEW_BUILD)/selftest
	@sed 's/^set_max_transition 0\.2 -clock_path /set_max_transition 0.1 -clock_path /' constraints/rot_tile/func.sdc \
	    > $(SLEW_BUILD)/selftest/func.sdc
	@grep -q '^set_max_transition 0.1 -clock_path ' $(SLEW_BUILD)/selftest/func.sdc
	@rm -f $(SLEW_BUILD)/selftest/result.txt
	@env SLEW_LEVEL=rot_tile SLEW_MODE=func SLEW_CORNER=slow_1p08V_125C SLEW_LIBS="$(call checks_libs,slow)" \
	    SLEW_NETLISTS="$(CHECKS_TILE_NETLIST)" SLEW_SDC=$(SLEW_BUILD)/selftest/func.sdc \
	    SLEW_SPEF=$(call checks_tile_spef,slow) SLEW_OUT=$(SLEW_BUILD)/selftest/result.txt \
	    $(call checks_session,verify/slew/slew_check.tcl,$(SLEW_BUILD)/selftest/run.log) \
	    || { tail -20 $(SLEW_BUILD)/selftest/run.log; exit 1; }
	@cat $(SLEW_BUILD)/selftest/result.txt
	@! grep -q ': 0 pins over' $(SLEW_BUILD)/selftest/result.txt
	@grep -Eq '; [1-9][0-9]* are over the SDC.s limit on clock paths$$' $(SLEW_BUILD)/selftest/result.txt
	@echo 'slew-check-selftest: the check fails on clock pins at a clock-path limit of 0.1 ns, as it must'
