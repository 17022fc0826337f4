# Netlist checks: equivalence, scan shift, four-state reset, clock gating,
# and the tiles' clock gates on the RTL

include tools/verify.mk

.PHONY: verify rot_tile-equivalence baffin_doa-equivalence rot_tile-scan-shift baffin_doa-scan-shift \
    four-state clock-gating

VERIFY_BUILD := build/verify
VERIFY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_CELL_LEF := $(VERIFY_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
VERIFY_CELL_LIB := $(VERIFY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VERIFY_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VERIFY_MEMORY_LIBS := $(foreach memory,$(VERIFY_MEMORIES),$(VERIFY_KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

VERIFY_TILE_RTL := rtl/baffin_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
VERIFY_TOP_RTL := rtl/baffin_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
    rtl/tile/rot_tile.sv

# The checks take the flow's results where they lie and never start the flow,
# which other runs may be writing. A missing result fails the check.
VERIFY_TILE_FLOW := build/rot_tile
VERIFY_TOP_FLOW := build/baffin_doa
VERIFY_TILE_STAGES := 5_global_place 7_detail_place
VERIFY_TILE_STITCHED ?= 7_detail_place
VERIFY_TOP_STITCHED ?= 3_place

verify: rot_tile-equivalence rot_tile-scan-shift four-state clock-gating baffin_doa-equivalence \
    baffin_doa-scan-shift

# one heavy run at a time, also under make -j
.NOTPARALLEL: verify rot_tile-equivalence

verify_require = test -f $(1) || { echo '$(1) is missing: run make $(2) first'; exit 1; }

# Netlist of a stage database, rewritten on every call
# $(call stage_netlist_rule,NAME,ODB,FLOW_TARGET)
define stage_netlist_rule
.PHONY: $(VERIFY_BUILD)/netlists/$(1).v
$(VERIFY_BUILD)/netlists/$(1).v:
	@$$(call verify_require,$(2),$(3))
	@mkdir -p $$(dir $$@)
	@$$(call write_netlist,$(2),$$@,$$(@:.v=.log)) || { tail -20 $$(@:.v=.log); exit 1; }
endef

# Equivalence of one netlist and the RTL
# A netlist older than the RTL most often fails as no answer (exit 2), so
# the rule names the newer sources first.
# $(call equivalence_rule,NAME,TOP,NETLIST,SOURCES,LIBS,BOXES,GOLDEN_X,BUDGET_S,PREREQUISITE,FLOW_RESULT)
define equivalence_rule
.PHONY: verify-equivalence-$(1)
verify-equivalence-$(1): $(9)
	@echo '$(1): equivalence'
	@newer="$$$$(find $(4) -newer $(10))"; test -z "$$$$newer" || echo "note: RTL newer than $(10):" $$$$newer
	@rm -rf $(VERIFY_BUILD)/equivalence/$(1)
	@mkdir -p $(VERIFY_BUILD)/equivalence/$(1)/in
	@$$(call equivalence_reference,$(2),$(4),$(5),$(6),$(VERIFY_BUILD)/equivalence/$(1)) \
	    || { tail -20 $(VERIFY_BUILD)/equivalence/$(1)/reference.log; exit 1; }
	@$$(PYTHON) verify/netlist_copy.py $(3) $(VERIFY_BUILD)/equivalence/$(1)/in/net.v --top $(2) \
	    --remove-output scan_out --tie-low 'sg13g2_sdf*:SCD'
	@$$(call equivalence_job,$(2),$(5),$(7),$(8),$(VERIFY_BUILD)/equivalence/$(1))
	@$$(call equivalence_run,$(VERIFY_BUILD)/equivalence/$(1))
endef

$(foreach stage,$(sort $(VERIFY_TILE_STAGES) $(VERIFY_TILE_STITCHED)),$(eval $(call stage_netlist_rule,rot_tile/$(stage),$(VERIFY_TILE_FLOW)/$(stage).odb,rot_tile-place)))
$(eval $(call stage_netlist_rule,baffin_doa/$(VERIFY_TOP_STITCHED),$(VERIFY_TOP_FLOW)/$(VERIFY_TOP_STITCHED).odb,baffin_doa-place))

.PHONY: verify-top-synth
verify-top-synth:
	@$(call verify_require,$(VERIFY_TOP_FLOW)/1_synth.v,baffin_doa-synth)

# Equivalence
# The tile proves with the reference's x taken strictly. The top reads some
# arrays past their end (cell and slot indices that never get there), where
# the reference holds x and the netlist any value, so it takes x as don't-care.
$(foreach stage,$(VERIFY_TILE_STAGES),$(eval $(call equivalence_rule,rot_tile_$(stage),rot_tile,$(VERIFY_BUILD)/netlists/rot_tile/$(stage).v,$(VERIFY_TILE_RTL),$(VERIFY_CELL_LIB),,free,1800,$(VERIFY_BUILD)/netlists/rot_tile/$(stage).v,$(VERIFY_TILE_FLOW)/$(stage).odb)))
$(eval $(call equivalence_rule,baffin_doa_1_synth,baffin_doa,$(VERIFY_TOP_FLOW)/1_synth.v,$(VERIFY_TOP_RTL),$(VERIFY_CELL_LIB) $(VERIFY_MEMORY_LIBS),rot_tile,dont_care,3600,verify-top-synth,$(VERIFY_TOP_FLOW)/1_synth.v))

rot_tile-equivalence: $(foreach stage,$(VERIFY_TILE_STAGES),verify-equivalence-rot_tile_$(stage))
baffin_doa-equivalence: verify-equivalence-baffin_doa_1_synth

# Clock gating of the stitched netlists
clock-gating: $(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v \
        $(VERIFY_BUILD)/netlists/baffin_doa/$(VERIFY_TOP_STITCHED).v
	$(PYTHON) verify/clock_gating.py $< --top rot_tile --lef $(VERIFY_CELL_LEF)
	$(PYTHON) verify/clock_gating.py $(word 2,$^) --top baffin_doa --lef $(VERIFY_CELL_LEF) --block rot_tile=$<

# Scan shift
# The kit's cell models do not run in Verilator, so the cells are built from
# the Liberty functions. Those leave out the clock gate, which has a model of
# its own. Verilator's build is a make of its own and must not see our flags.
VERIFY_SCAN := $(VERIFY_BUILD)/scan
VERIFY_VERILATOR := env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs $(VERIFY_THREADS) --top-module scan_shift_tb

$(VERIFY_BUILD)/cells/sg13g2_cells.v: $(VERIFY_CELL_LIB)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# $(call scan_shift_rule,DESIGN,CHAINS,LENGTH_OPTIONS,NETLISTS,MODELS,DEFINES)
define scan_shift_rule
.PHONY: $(1)-scan-shift
$(1)-scan-shift: $(4) $(VERIFY_BUILD)/cells/sg13g2_cells.v
	@echo '$(1): scan shift'
	@rm -rf $(VERIFY_SCAN)/$(1)
	@mkdir -p $(VERIFY_SCAN)/$(1)
	@$$(PYTHON) verify/scan/chain_lengths.py $(3) --chains $(2) $(VERIFY_SCAN)/$(1)/lengths.hex
	@$(VERIFY_VERILATOR) -GCHAINS=$(2) $(6) --Mdir $(VERIFY_SCAN)/$(1)/obj -o scan_shift_tb \
	    $(VERIFY_BUILD)/cells/sg13g2_cells.v verify/scan/sg13g2_slgcp_1.sv verify/scan/scan_shift_pkg.sv $(5) \
	    $(4) verify/scan/scan_shift_tb.sv > $(VERIFY_SCAN)/$(1)/build.log 2>&1 \
	    || { tail -20 $(VERIFY_SCAN)/$(1)/build.log; exit 1; }
	@$(VERIFY_SCAN)/$(1)/obj/scan_shift_tb +verilator+rand+reset+2 +lengths=$(VERIFY_SCAN)/$(1)/lengths.hex \
	    > $(VERIFY_SCAN)/$(1)/run.log 2>&1; grep -E '^(chain|memories|PASS|FAIL)' $(VERIFY_SCAN)/$(1)/run.log
	@grep -q '^PASS:' $(VERIFY_SCAN)/$(1)/run.log && ! grep -q 'FAIL\|ERROR' $(VERIFY_SCAN)/$(1)/run.log
endef

VERIFY_TILE_CHAINS := $(VERIFY_TILE_FLOW)/reports/scan_chains.txt
VERIFY_TOP_CHAINS := $(VERIFY_TOP_FLOW)/reports/scan_chains.txt

$(eval $(call scan_shift_rule,rot_tile,4,--tile $(VERIFY_TILE_CHAINS),$(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v))
$(eval $(call scan_shift_rule,baffin_doa,20,--tile $(VERIFY_TILE_CHAINS) --top $(VERIFY_TOP_CHAINS),$(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v $(VERIFY_BUILD)/netlists/baffin_doa/$(VERIFY_TOP_STITCHED).v,$(foreach memory,$(VERIFY_MEMORIES),verify/scan/$(memory).sv),+define+SCAN_SHIFT_TOP))

# Four-state reset: the RTL top with the kit's memory models, and the tile's
# stitched netlist with the kit's cell models
VERIFY_RESET := $(VERIFY_BUILD)/reset
VERIFY_CELL_MODELS := -v $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(VERIFY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VERIFY_MEMORY_MODELS := $(foreach model,$(VERIFY_MEMORIES) RM_IHPSG13_1P_core_behavioral_bm_bist, \
    -v $(VERIFY_KIT)/sg13g2_sram/verilog/$(model).v)

# $(call four_state_run,NAME,FILES)
define four_state_run
	@echo '$(1): four-state reset'
	@mkdir -p $(VERIFY_RESET)/$(1)
	@printf '%s\n' $(2) verify/reset/reset_x_tb.sv > $(VERIFY_RESET)/$(1)/files.f
	@$(call four_state_sim,$(VERIFY_RESET)/$(1)/files.f,reset_x_tb,$(VERIFY_RESET)/$(1)/run.log); status=$$?; \
	    grep -E 'PASS|FAIL|X on' $(VERIFY_RESET)/$(1)/run.log; \
	    test $$status -eq 0 && grep -q 'PASS:' $(VERIFY_RESET)/$(1)/run.log
endef

# The top's stitched netlist with the tile's, for a change of the top's layout
.PHONY: four-state-netlist
four-state-netlist: $(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v \
        $(VERIFY_BUILD)/netlists/baffin_doa/$(VERIFY_TOP_STITCHED).v
	$(call four_state_run,baffin_doa_netlist,$(VERIFY_CELL_MODELS) $(VERIFY_MEMORY_MODELS) $^)

four-state: $(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v
	$(call four_state_run,baffin_doa_rtl,+define+FUNCTIONAL $(VERIFY_TILE_RTL) $(filter-out $(VERIFY_TILE_RTL),$(VERIFY_TOP_RTL)) $(VERIFY_CELL_MODELS) $(VERIFY_MEMORY_MODELS))
	$(call four_state_run,rot_tile_netlist,+define+RESET_X_TILE $(VERIFY_CELL_MODELS) $<)

# Tiles' clock gates
# The comparison builds the bench with a trace recorder on this RTL and on
# release 2.1's, whose tiles run on the ungated clock, and needs the same
# trace in every sign-off run. The bound check runs with the bench as
# sign-off builds it, on the RTL and on the netlists. Each self-test builds a faulty copy of the RTL, which
# its check must fail.
.PHONY: tile-clock-compare tile-clock-compare-selftest tile-clock-check tile-clock-check-selftest \
    tile-clock-check-faults tile-clock-baseline
.NOTPARALLEL: tile-clock-compare tile-clock-compare-selftest tile-clock-check-selftest tile-clock-check-faults

TILE_CLOCKS := $(VERIFY_BUILD)/tile_clocks
# release 2.1's commit (v2.1), named by its hash since a clone may come without tags
TILE_CLOCKS_BASELINE ?= 1b7d6b3
TILE_CLOCKS_PERIOD ?= 8.5
TILE_CLOCKS_MODELS := tb/models/sg13g2_slgcp_1.v $(foreach model,$(VERIFY_MEMORIES) \
    RM_IHPSG13_1P_core_behavioral_bm_bist,$(VERIFY_KIT)/sg13g2_sram/verilog/$(model).v)
TILE_CLOCKS_BENCH := tb/baffin_doa_port_checker.sv tb/baffin_doa_tb.sv
TILE_CLOCKS_RECORDER := verify/tile_clocks/unit_clock_recorder.sv
TILE_CLOCKS_CHECK := tb/tile_clock_check.sv
TILE_CLOCKS_COMPARE_FAULTS := drain_short lead_short
TILE_CLOCKS_CHECK_FAULTS := enable_stuck
TILE_CLOCKS_SURVEY := enable_stuck test_enable_stuck drain_short drain_long drain_bit_stuck drain_bit_high \
    lead_short queue_ignored queue_bit_stuck readout_sleeps configuration_wakes settle_short decision_phase \
    enable_reset_lost awake_reset_low

# Bench on an RTL tree, with tb/run.sh's files and one more
# $(call tile_clocks_build,RTL_ROOT,EXTRA,DIR)
tile_clocks_build = mkdir -p $(3) && rm -rf $(3)/obj \
    && { echo +define+FUNCTIONAL && echo $(1)/rtl/baffin_pkg.sv \
         && ls $(1)/rtl/common/*.sv $(1)/rtl/tile/*.sv $(1)/rtl/top/*.sv \
         && printf '%s\n' $(TILE_CLOCKS_MODELS) $(TILE_CLOCKS_BENCH) $(2); } > $(3)/files.f \
    && { $(call bench_verilate,$(3)/files.f,$(3)/obj,$(3)/build.log) || { tail -20 $(3)/build.log; exit 1; }; }

tile_clocks_compare = $(PYTHON) verify/tile_clocks/compare.py $(TILE_CLOCKS)/baseline/obj/baffin_doa_tb \
    $(1)/obj/baffin_doa_tb --period $(TILE_CLOCKS_PERIOD) --jobs $(VERIFY_THREADS) --out $(1)/runs

tile_clocks_runs = $(PYTHON) verify/tile_clocks/bench_runs.py $(1)/obj/baffin_doa_tb --period $(TILE_CLOCKS_PERIOD) \
    --jobs $(VERIFY_THREADS) --out $(1)/runs --expect $(2)

tile-clock-baseline:
	@echo 'tile clocks: bench on $(TILE_CLOCKS_BASELINE)'
	@git rev-parse -q --verify '$(TILE_CLOCKS_BASELINE)^{commit}' > /dev/null \
	    || { echo 'FAIL: no commit $(TILE_CLOCKS_BASELINE) in this repository'; exit 1; }
	@rm -rf $(TILE_CLOCKS)/baseline
	@mkdir -p $(TILE_CLOCKS)/baseline
	@git archive $(TILE_CLOCKS_BASELINE) rtl | tar -x -C $(TILE_CLOCKS)/baseline
	@$(call tile_clocks_build,$(TILE_CLOCKS)/baseline,$(TILE_CLOCKS_RECORDER),$(TILE_CLOCKS)/baseline)

tile-clock-compare: tile-clock-baseline
	@echo 'tile clocks: this RTL against $(TILE_CLOCKS_BASELINE)'
	@$(call tile_clocks_build,.,$(TILE_CLOCKS_RECORDER),$(TILE_CLOCKS)/compare)
	@$(call tile_clocks_compare,$(TILE_CLOCKS)/compare)

tile-clock-check:
	@echo 'tile clocks: bound check on this RTL'
	@$(call tile_clocks_build,.,$(TILE_CLOCKS_CHECK),$(TILE_CLOCKS)/check)
	@$(call tile_clocks_runs,$(TILE_CLOCKS)/check,pass)

# Bound check on the netlists: the synthesized top with the synthesized tile, and
# the layouts' netlists (the routed ones in make signoff), cells from their
# Liberty functions. The
# sign-off command flattens a netlist before it runs the bench and flattens the
# RTL for its mutants, so the tiles' pins that the check reads exist only here
# and in the RTL.
.PHONY: tile-clock-check-netlists
TILE_CLOCKS_NETLIST_MODELS := $(VERIFY_BUILD)/cells/sg13g2_cells.v verify/scan/sg13g2_slgcp_1.sv \
    $(foreach model,$(VERIFY_MEMORIES) RM_IHPSG13_1P_core_behavioral_bm_bist,$(VERIFY_KIT)/sg13g2_sram/verilog/$(model).v)

# $(call tile_clocks_netlist_build,TILE_NETLIST,TOP_NETLIST,DIR)
tile_clocks_netlist_build = mkdir -p $(3) && rm -rf $(3)/obj \
    && printf '%s\n' +define+FUNCTIONAL $(TILE_CLOCKS_NETLIST_MODELS) $(1) $(2) $(TILE_CLOCKS_BENCH) $(TILE_CLOCKS_CHECK) \
        > $(3)/files.f \
    && { $(call bench_verilate,$(3)/files.f,$(3)/obj,$(3)/build.log) || { tail -20 $(3)/build.log; exit 1; }; }

tile-clock-check-netlists: $(VERIFY_BUILD)/cells/sg13g2_cells.v $(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v \
        $(VERIFY_BUILD)/netlists/baffin_doa/$(VERIFY_TOP_STITCHED).v
	@$(call verify_require,$(VERIFY_TILE_FLOW)/1_synth.v,rot_tile-synth)
	@$(call verify_require,$(VERIFY_TOP_FLOW)/1_synth.v,baffin_doa-synth)
	@echo 'tile clocks: bound check on the synthesized netlists'
	@$(call tile_clocks_netlist_build,$(VERIFY_TILE_FLOW)/1_synth.v,$(VERIFY_TOP_FLOW)/1_synth.v,$(TILE_CLOCKS)/synth)
	@$(call tile_clocks_runs,$(TILE_CLOCKS)/synth,pass)
	@echo 'tile clocks: bound check on the netlists of $(VERIFY_TILE_STITCHED) and $(VERIFY_TOP_STITCHED)'
	@$(call tile_clocks_netlist_build,$(VERIFY_BUILD)/netlists/rot_tile/$(VERIFY_TILE_STITCHED).v,$(VERIFY_BUILD)/netlists/baffin_doa/$(VERIFY_TOP_STITCHED).v,$(TILE_CLOCKS)/layout)
	@$(call tile_clocks_runs,$(TILE_CLOCKS)/layout,pass)

# Faulty copies. A fault that its check misses fails the self-test.
# $(call tile_clocks_fault_rule,FAULT)
define tile_clocks_fault_rule
.PHONY: tile-clock-compare-$(1) tile-clock-check-$(1)
tile-clock-compare-$(1): tile-clock-baseline
	@echo 'tile clocks: comparison with fault $(1)'
	@$$(PYTHON) verify/tile_clocks/faults.py $(1) $(TILE_CLOCKS)/faults/$(1)
	@$$(call tile_clocks_build,$(TILE_CLOCKS)/faults/$(1),$(TILE_CLOCKS_RECORDER),$(TILE_CLOCKS)/faults/$(1)/compare)
	@$$(call tile_clocks_compare,$(TILE_CLOCKS)/faults/$(1)/compare); status=$$$$?; \
	    if [ $$$$status -eq 1 ]; then echo 'PASS: fault $(1) caught'; \
	    elif [ $$$$status -eq 0 ]; then echo 'FAIL: the comparison passed with fault $(1)'; exit 1; \
	    else echo 'FAIL: the comparison could not run with fault $(1)'; exit 1; fi

tile-clock-check-$(1):
	@echo 'tile clocks: bound check with fault $(1)'
	@$$(PYTHON) verify/tile_clocks/faults.py $(1) $(TILE_CLOCKS)/faults/$(1)
	@$$(call tile_clocks_build,$(TILE_CLOCKS)/faults/$(1),$(TILE_CLOCKS_CHECK),$(TILE_CLOCKS)/faults/$(1)/check)
	@if $$(call tile_clocks_runs,$(TILE_CLOCKS)/faults/$(1)/check,check-fails); then \
	    echo 'PASS: fault $(1) caught'; else echo 'FAIL: the bound check missed fault $(1)'; exit 1; fi
endef

$(foreach fault,$(TILE_CLOCKS_SURVEY),$(eval $(call tile_clocks_fault_rule,$(fault))))

tile-clock-compare-selftest: $(foreach fault,$(TILE_CLOCKS_COMPARE_FAULTS),tile-clock-compare-$(fault))
tile-clock-check-selftest: $(foreach fault,$(TILE_CLOCKS_CHECK_FAULTS),tile-clock-check-$(fault))

# Every surveyed fault against the bound check, one line each
tile-clock-check-faults:
	@mkdir -p $(TILE_CLOCKS)/survey
	@missed=0; for fault in $(TILE_CLOCKS_SURVEY); do \
	    $(MAKE) --no-print-directory tile-clock-check-$$fault > $(TILE_CLOCKS)/survey/$$fault.log 2>&1 \
	        || missed=$$((missed + 1)); \
	    printf '%-22s %s\n' $$fault "$$(tail -1 $(TILE_CLOCKS)/survey/$$fault.log)"; done; \
	    echo "$$missed of $(words $(TILE_CLOCKS_SURVEY)) faults missed"; [ $$missed -eq 0 ]

# Drain of the tiles' clocks: every tile signal of release 2.1's RTL traced on three
# tests, for each sizing of the package, and the last edge that changes one after a
# wave's tag. The cases' results are those of 14 micro-rotations, so the bench's own
# verdict is not read at other sizes.
.PHONY: tile-drain-trace
TILE_DRAIN_SIZES := 14 16 18
TILE_DRAIN_TESTS := idle first_after_reset spacing

tile-drain-trace:
	@for size in $(TILE_DRAIN_SIZES); do \
	    folder=$(TILE_CLOCKS)/drain/$$size; rm -rf $$folder; mkdir -p $$folder; \
	    git archive $(TILE_CLOCKS_BASELINE) rtl tb | tar -x -C $$folder || exit 1; \
	    sed -i "s/MICRO_ROTATIONS = [0-9]*;/MICRO_ROTATIONS = $$size;/" $$folder/rtl/baffin_pkg.sv; \
	    grep -q "MICRO_ROTATIONS = $$size;" $$folder/rtl/baffin_pkg.sv || { echo "FAIL: no sizing in $$folder"; exit 1; }; \
	    { echo +define+FUNCTIONAL; echo $$folder/rtl/baffin_pkg.sv; ls $$folder/rtl/common/*.sv $$folder/rtl/tile/*.sv \
	        $$folder/rtl/top/*.sv; printf '%s\n' $(TILE_CLOCKS_MODELS) $$folder/tb/baffin_doa_port_checker.sv \
	        $$folder/tb/baffin_doa_tb.sv; } > $$folder/files.f; \
	    for test in $(TILE_DRAIN_TESTS); do \
	        $(call bench_vcd,$$folder/files.f,+test=$$test +period_ns=$(TILE_CLOCKS_PERIOD),$$folder/$$test.vcd,$$folder/$$test.log); \
	        grep -q '^FIGURE cycles' $$folder/$$test.log || { echo "FAIL: $$test did not run at size $$size"; exit 1; }; \
	        printf 'MICRO_ROTATIONS %s, %-18s ' $$size $$test; \
	        $(PYTHON) verify/tile_clocks/last_tile_change.py $$folder/$$test.vcd | tail -1 || exit 1; \
	        rm -f $$folder/$$test.vcd; \
	    done; \
	done

# Synthesized netlists against a release's. The release's RTL goes through this
# tree's synthesis script, constraints and tile views, so that only the RTL
# differs. Equal files mean that the release's layouts, views and figures stand
# for this RTL.
.PHONY: netlist-compare netlist-compare-selftest
NETLIST_COMPARE := $(VERIFY_BUILD)/netlist_compare
# release 2.2's commit (v2.2), named by its hash since a clone may come without tags
NETLIST_BASELINE ?= 9cf1fcd

# $(call netlist_compare_run,COMMIT,DIR)
netlist_compare_run = \
    git rev-parse -q --verify '$(1)^{commit}' > /dev/null || { echo 'FAIL: no commit $(1) in this repository'; exit 1; }; \
    rm -rf $(2) && mkdir -p $(2)/logs && git archive $(1) rtl | tar -x -C $(2) || exit 1; \
    { echo $(2)/rtl/baffin_pkg.sv $(2)/rtl/common/clock_gate.sv; LC_ALL=C ls $(2)/rtl/tile/*.sv; } \
        | tr ' ' '\n' > $(2)/rot_tile.f; \
    { echo $(2)/rtl/baffin_pkg.sv; LC_ALL=C ls $(2)/rtl/common/*.sv; LC_ALL=C ls $(2)/rtl/top/*.sv; \
        echo $(2)/rtl/tile/rot_tile.sv; } | xargs -n 1 realpath > $(2)/baffin_doa.f; \
    $(SYNTHESIZE) top rot_tile files $(2)/rot_tile.f libs $(TILE_VALUE.SLOW_LIB) \
        lefs '$(TILE_VALUE.TECH_LEF) $(TILE_VALUE.CELL_LEF)' sdc constraints/rot_tile/func.sdc \
        dont_use '$(SYNTH_DONT_USE)' out $(2)/rot_tile.v > $(2)/logs/rot_tile.log 2>&1 \
        || { tail -5 $(2)/logs/rot_tile.log; echo 'FAIL: the tile of $(1) did not synthesize'; exit 1; }; \
    $(SYNTHESIZE) threads $(TOP_SYNTH_THREADS) top baffin_doa files $(2)/baffin_doa.f \
        libs "$(strip $(TOP_SLOW_LIBS) $(TOP_TILE_LIB))" lefs "$(TOP_TECH_LEF) $(TOP_CELL_LEF)" \
        blackboxes rot_tile dont_use "$(TOP_SYNTH_DONT_USE)" sdc $(TOP_SDC) out $(2)/baffin_doa.v \
        > $(2)/logs/baffin_doa.log 2>&1 \
        || { tail -5 $(2)/logs/baffin_doa.log; echo 'FAIL: the top of $(1) did not synthesize'; exit 1; }; \
    differ=0; \
    for pair in rot_tile:$(VERIFY_TILE_FLOW) baffin_doa:$(VERIFY_TOP_FLOW); do \
        level=$${pair%%:*}; ours=$$(echo $$pair | cut -d: -f2)/1_synth.v; \
        printf '%-10s %s  this RTL\n' $$level "$$(md5sum < $$ours | cut -c1-32)"; \
        printf '%-10s %s  %s\n' $$level "$$(md5sum < $(2)/$$level.v | cut -c1-32)" $(1); \
        cmp -s $$ours $(2)/$$level.v || { echo "$$level: netlists differ"; differ=1; }; \
    done

netlist-compare:
	@$(call verify_require,$(VERIFY_TILE_FLOW)/1_synth.v,rot_tile-synth)
	@$(call verify_require,$(VERIFY_TOP_FLOW)/1_synth.v,baffin_doa-synth)
	@test -n '$(TOP_TILE_LIB)' || { echo 'FAIL: no tile view: run make rot_tile-views first'; exit 1; }
	@echo 'netlists: this RTL against $(NETLIST_BASELINE)'
	@$(call netlist_compare_run,$(NETLIST_BASELINE),$(NETLIST_COMPARE)/$(NETLIST_BASELINE)); \
	    if [ $$differ -eq 0 ]; then echo 'PASS: both levels equal $(NETLIST_BASELINE)'"'"'s'; \
	    else echo 'FAIL: a synthesized netlist differs from $(NETLIST_BASELINE)'"'"'s'; exit 1; fi

# Release 2.1 (1b7d6b3) has no tile clock gates, so its top must differ.
NETLIST_SELFTEST_BASELINE := 1b7d6b3
netlist-compare-selftest:
	@$(call verify_require,$(VERIFY_TILE_FLOW)/1_synth.v,rot_tile-synth)
	@$(call verify_require,$(VERIFY_TOP_FLOW)/1_synth.v,baffin_doa-synth)
	@test -n '$(TOP_TILE_LIB)' || { echo 'FAIL: no tile view: run make rot_tile-views first'; exit 1; }
	@echo 'netlists: self-test against $(NETLIST_SELFTEST_BASELINE)'
	@$(call netlist_compare_run,$(NETLIST_SELFTEST_BASELINE),$(NETLIST_COMPARE)/$(NETLIST_SELFTEST_BASELINE)); \
	    if [ $$differ -eq 1 ]; then echo 'PASS: the comparison finds the difference'; \
	    else echo 'FAIL: the comparison passed against $(NETLIST_SELFTEST_BASELINE)'; exit 1; fi

# Scan test entered with work in flight. The bench of its own runs four-state
# under the simulator and in its Verilator build, on this RTL and, for the
# self-test, on release 2.2's, whose functional assertions stay on in scan test
# and must fire there.
.PHONY: scan-entry scan-entry-selftest
.NOTPARALLEL: scan-entry scan-entry-selftest
SCAN_ENTRY := $(VERIFY_BUILD)/scan_entry
SCAN_ENTRY_BENCH := tb/baffin_doa_scan_tb.sv
SCAN_ENTRY_SEEDS := 1 2 3 4
SCAN_ENTRY_PERIOD := 8.0
# release 2.2's commit (v2.2), named by its hash since a clone may come without tags
SCAN_ENTRY_BEFORE ?= 9cf1fcd

# $(call scan_entry_build,RTL_ROOT,DIR)
scan_entry_build = mkdir -p $(2) && rm -rf $(2)/obj \
    && { echo +define+FUNCTIONAL && echo $(1)/rtl/baffin_pkg.sv \
         && ls $(1)/rtl/common/*.sv $(1)/rtl/tile/*.sv $(1)/rtl/top/*.sv \
         && printf '%s\n' $(TILE_CLOCKS_MODELS) $(SCAN_ENTRY_BENCH); } > $(2)/files.f \
    && { $(call bench_verilate_top,baffin_doa_scan_tb,$(2)/files.f,$(2)/obj,$(2)/build.log) \
         || { tail -20 $(2)/build.log; exit 1; }; }

# Every seed in both builds, a line each. A run passes with exit 0, BENCH PASS
# last and no error line. $(call scan_entry_runs,DIR,EXPECT) with EXPECT pass,
# or assertion for runs that must each stop on an assertion of the RTL.
scan_entry_runs = failed=0; \
    for seed in $(SCAN_ENTRY_SEEDS); do \
        plusargs="+seed=$$seed +period_ns=$(SCAN_ENTRY_PERIOD)"; \
        for simulator in verilator four-state; do \
            log=$(1)/$$simulator.$$seed.log; \
            if [ $$simulator = verilator ]; then $(1)/obj/baffin_doa_scan_tb $$plusargs > $$log 2>&1; \
            else $(call bench_sim,$(1)/files.f,baffin_doa_scan_tb,$$plusargs,$$log); fi; status=$$?; \
            last=$$(grep -v '^- ' $$log | tail -n 1); \
            if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
                && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '$(bench_sim_rtl_error)' $$log; then verdict=pass; \
            elif grep -q -e 'Assertion failed in' -e '$(bench_sim_rtl_error)' $$log; then verdict=assertion; \
            else verdict=fail; fi; \
            printf '%-10s seed %s  %-9s %s\n' $$simulator $$seed $$verdict \
                "$$(grep -m 1 -e 'Assertion failed' -e '$(bench_sim_rtl_error)' -e 'BENCH' $$log | cut -c1-110)"; \
            [ $$verdict = $(2) ] || failed=$$((failed + 1)); \
        done; \
    done

scan-entry:
	@echo 'scan entry: this RTL'
	@$(call scan_entry_build,.,$(SCAN_ENTRY)/rtl)
	@$(call scan_entry_runs,$(SCAN_ENTRY)/rtl,pass); \
	    if [ $$failed -eq 0 ]; then echo 'PASS: every run passes'; else echo "FAIL: $$failed runs failed"; exit 1; fi

scan-entry-selftest:
	@echo 'scan entry: release 2.2 ($(SCAN_ENTRY_BEFORE)), whose assertions stay on in scan test'
	@git rev-parse -q --verify '$(SCAN_ENTRY_BEFORE)^{commit}' > /dev/null \
	    || { echo 'FAIL: no commit $(SCAN_ENTRY_BEFORE) in this repository'; exit 1; }
	@rm -rf $(SCAN_ENTRY)/before && mkdir -p $(SCAN_ENTRY)/before
	@git archive $(SCAN_ENTRY_BEFORE) rtl | tar -x -C $(SCAN_ENTRY)/before
	@$(call scan_entry_build,$(SCAN_ENTRY)/before,$(SCAN_ENTRY)/before)
	@$(call scan_entry_runs,$(SCAN_ENTRY)/before,assertion); \
	    if [ $$failed -eq 0 ]; then echo 'PASS: every run stops on an assertion of the RTL'; \
	    else echo "FAIL: $$failed runs did not stop on an assertion"; exit 1; fi

# Readout latency, and the rate of readouts of different cells, at the ports,
# as the interface's Rate section gives them. Run once after a change of the
# scheduler or the collector, not part of make signoff.
.PHONY: readout-latency
READOUT_LATENCY := $(VERIFY_BUILD)/latency

readout-latency:
	@mkdir -p $(READOUT_LATENCY) && rm -rf $(READOUT_LATENCY)/obj
	@$(PYTHON) verify/latency/beats.py $(READOUT_LATENCY)/beats.hex
	@{ echo +define+FUNCTIONAL && echo rtl/baffin_pkg.sv && ls rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv \
	    && printf '%s\n' $(TILE_CLOCKS_MODELS) verify/latency/readout_latency_tb.sv; } > $(READOUT_LATENCY)/files.f
	@$(call bench_verilate_top,readout_latency_tb,$(READOUT_LATENCY)/files.f,$(READOUT_LATENCY)/obj,$(READOUT_LATENCY)/build.log) \
	    || { tail -20 $(READOUT_LATENCY)/build.log; exit 1; }
	@$(READOUT_LATENCY)/obj/readout_latency_tb +beats=$(READOUT_LATENCY)/beats.hex > $(READOUT_LATENCY)/run.log 2>&1 \
	    || { tail -20 $(READOUT_LATENCY)/run.log; exit 1; }
	@grep '^FIGURE' $(READOUT_LATENCY)/run.log | tee $(READOUT_LATENCY)/figures.txt
	@test $$(wc -l < $(READOUT_LATENCY)/figures.txt) -eq 6 || { echo 'FAIL: the run did not give every figure'; exit 1; }
