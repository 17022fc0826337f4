# Tool commands for the Baffin-DOA flow

TOOL_THREADS := 8

# synthesis: SYNTHESIZE top NAME files LIST libs {..} sdc FILE out NETLIST ..
SYNTHESIZE = gatesyn tools/synth.tcl threads $(TOOL_THREADS)
# The synthesis log's summary lines: cells, registers, area and the layout estimate's verdict
SYNTH_SUMMARY = grep -E 'FLOW-040|^cells|^registers|^area'

# place and route: PNR LOG SCRIPT runs one stage script and exits
PNR = laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS) -log


# Repair on extracted wires after the detailed route, sourced by the top's
# detailed-route stage (routed_repair SETUP HOLD RCX_RULES BOTTOM TOP)
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl
