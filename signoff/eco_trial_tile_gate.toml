# Trial change of the enable of tile 2's clock gate on the 2.2 top (eco/trial_tile_gate.eco),
# against the release layout
include = "signoff/baffin_doa.toml"

# make eco-signoff sets layout to the change's folder (build/eco/trial_tile_gate) and release to the copy of the
# release layout that the change was made on (build/eco/trial_tile_gate/release). Run alone, without -D layout=...,
# the configuration compares the release layout in build/baffin_doa with itself.
[vars]
release = "build/baffin_doa"

# The start is the release's DEF, because the sign-off command cannot read the layout tool's database.
[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
