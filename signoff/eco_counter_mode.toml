# Release 1.3: the counter mode, made in the metal and via layers of the 1.2 top (eco/counter_mode.eco)
include = "signoff/baffin_doa.toml"

# make eco-signoff sets design to the change's own description (the patched receiver, model and testbench, in
# build/eco/src/counter_mode), synth to the patched RTL's synthesis (build/eco/synth/counter_mode/1_synth.v),
# layout to the change's folder (build/eco/counter_mode) and release to the copy of the 1.2 layout that the change
# was made on. Run alone, without them, the configuration judges the 1.2 top against itself.
[vars]
release = "build/baffin_doa"

# The start is the release's DEF, because the sign-off command cannot read the layout tool's database.
[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]

# Targets of the change against release 1.2 (run 036)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# no slack more than 0.02 ns below 1.2's: setup +0.210 ns, hold +0.054 ns (shift) and +0.064 ns (func)
[[goal]]
figure = "setup_slack_ns"
min = 0.190

[[goal]]
figure = "hold_slack_ns"
min = 0.034

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.044

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.034

# the top's own registers; flat timing judges the whole tree
[[goal]]
figure = "clock_skew_ns"
max = 0.7

[[goal]]
figure = "clock_latency_ns"
max = 4.6

# at most 1% above 1.2's 139.66 mW in the workload
[[goal]]
figure = "power_mw"
max = 141.05
