# Repair of setup and hold on extracted wires, after the detailed route
#
# The layout tool extracts the routed wires, repairs setup and hold on them,
# legalizes the changed cells and routes their nets again, in one command of
# its own. The top's detailed-route stage sources this file (ROUTED_REPAIR_HOOK
# in tools/tools.mk) and calls:
#
#     routed_repair SETUP_MARGIN HOLD_MARGIN RCX_RULES BOTTOM_LAYER TOP_LAYER SLEW_MARGIN CAP_MARGIN
#
# The margins of slew and capacitance (percent) go to the repair of limits
# that the command runs where they are broken.
#
# Another layout tool needs the same steps here: extraction, setup and hold
# repair, detailed placement and an incremental route.

proc routed_repair {setup_margin hold_margin rcx_rules bottom top slew_margin cap_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds \
        -extract_args [list -ext_model_file $rcx_rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
