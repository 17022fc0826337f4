# Sign-off reads the slow corner's wire capacitance 1.12 times the flow's
# extraction, and a routed net that the flow read under 1.0 ns reached
# 1.045 ns there. The flow therefore repairs data transitions to 0.85 ns.
set_max_transition 0.85 [current_design]
