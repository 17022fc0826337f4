# Trial change of the top's 2.1 layout with the spare gate on a leaf of less insertion (eco/trial_top_leaf.eco),
# against the release layout
include = "signoff/baffin_doa.toml"

# make eco-signoff sets layout to the change's folder (build/eco/trial_top_leaf) and release to the copy of the
# release layout that the change was made on (build/eco/trial_top_leaf/release). Run alone, without -D layout=...,
# the configuration compares the release layout in build/baffin_doa with itself.
[vars]
release = "build/baffin_doa"

# The start is the release's DEF, because the sign-off command cannot read the layout tool's database.
[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
