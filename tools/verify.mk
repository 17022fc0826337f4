# Tool commands of the netlist checks under verify/

VERIFY_THREADS := 4

# netlist of a layout database: $(call write_netlist,ODB,OUT,LOG)
write_netlist = env STAGE_ODB=$(1) NETLIST_OUT=$(2) \
    laypnr -exit -no_init -no_splash -threads $(VERIFY_THREADS) -log $(3) verify/write_netlist.tcl > /dev/null

# Equivalence of a netlist and the RTL. The reference and the netlist lose
# scan_out, which the RTL ties low and the stitched chains drive.
# $(call equivalence_reference,TOP,SOURCES,LIBS,BOXES,DIR)
equivalence_reference = gatesyn ref --threads $(VERIFY_THREADS) --top $(1) $(foreach lib,$(3),--lib $(lib)) \
    $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out --findings $(5)/in/findings.txt \
    -o $(5)/in/ref.v $(2) > $(5)/reference.log 2>&1

# $(call equivalence_job,TOP,LIBS,GOLDEN_X,BUDGET_S,DIR)
verify_comma := ,
verify_space := $(subst ,, )
equivalence_job = sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(subst $(verify_space),$(verify_comma) ,$(foreach lib,$(2),'$(lib)'))|" \
    -e 's|@GOLDEN_X@|$(3)|' -e 's|@BUDGET@|$(4)|' -e 's|@THREADS@|$(VERIFY_THREADS)|' \
    tools/equivalence.yaml > $(5)/job.yaml

# Run in the folder's real path, since eqcheck refuses a path through a link.
# Only exit 0 is a pass. $(call equivalence_run,DIR)
equivalence_run = cd -P $(1) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h 'Verdict' run.log | sed 's/^.*Verdict/Verdict/'; exit $$status; }

# Four-state simulation, from X. $(call four_state_sim,FILELIST,TOP,LOG)
four_state_sim = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -nospecify \
    -f $(1) --top $(2) > $(3) 2>&1

# The top's bench built through the simulator's Verilator interface, as
# tb/run.sh builds it. $(call bench_verilate,FILELIST,DIR,LOG)
bench_verilate = env -u MAKEFLAGS -u MFLAGS poppy verilate --binary --timing -Wno-fatal --top-module baffin_doa_tb \
    --x-initial unique --threads 1 --build-jobs $(VERIFY_THREADS) --Mdir $(2) -o baffin_doa_tb -f $(1) > $(3) 2>&1

# The top's bench with a VCD of the whole design, four-state.
# $(call bench_vcd,FILELIST,PLUSARGS,VCD,LOG)
bench_vcd = poppy sim --threads 1 -f $(1) --top baffin_doa_tb $(2) -vcd $(3) > $(4) 2>&1

# Another bench top, four-state, and through the simulator's Verilator
# interface. $(call bench_sim,FILELIST,TOP,PLUSARGS,LOG)
bench_sim = poppy sim --threads 1 -f $(1) --top $(2) $(3) > $(4) 2>&1

# $(call bench_verilate_top,TOP,FILELIST,DIR,LOG)
bench_verilate_top = env -u MAKEFLAGS -u MFLAGS poppy verilate --binary --timing -Wno-fatal --top-module $(1) \
    --x-initial unique --threads 1 --build-jobs $(VERIFY_THREADS) --Mdir $(3) -o $(1) -f $(2) > $(4) 2>&1

# The simulator's line for a failed assertion or $error in the RTL
bench_sim_rtl_error := ^ERROR: [^ ]*rtl/
