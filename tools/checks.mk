# Tool commands of the power and flat timing checks

CHECKS_THREADS := 4

# Gate-level power harness around the testbench, with SAIF tracing.
# Its build is a make of its own and must not see our flags.
# $(call power_harness_build,FILELIST,OBJ_DIR,LOG)
power_harness_build = env -u MAKEFLAGS -u MFLAGS poppy verilate --cc --exe --build --timing --trace-saif \
    --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --threads 1 --build-jobs $(CHECKS_THREADS) --top-module power_harness --Mdir $(2) -o power_sim \
    -f $(1) verify/power/power_main.cpp > $(3) 2>&1

# The netlist starts from random flop states, which the bench's reset clears.
power_harness_plusargs := +verilator+rand+reset+2

# SAIF scope of the top under the harness
power_saif_scope := TOP/power_harness/tb/dut

# One timing or power session on a script, environment set by the caller: $(call checks_session,SCRIPT,LOG)
checks_session = laypnr -exit -no_init -no_splash -threads $(CHECKS_THREADS) -log $(2) $(1) > /dev/null
