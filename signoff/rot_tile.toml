# Rotation tile: implementation settings
include = "signoff/rot_tile.limits.toml"
design = "designs/rot_tile.json"

[files]
synth = "build/rot_tile/1_synth.v"
def = "build/rot_tile/6_final.def"
gds = "build/rot_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rot_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rot_tile/shift.sdc"]

# every tile port in functional mode, from the top's budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

# every tile port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
