# Top level: implementation settings
include = "signoff/baffin_doa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/baffin_doa/1_synth.v"
def = "build/baffin_doa/6_final.def"
gds = "build/baffin_doa/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baffin_doa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baffin_doa/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rot_tile"
lef = "build/rot_tile/views/rot_tile.lef"
gds = "build/rot_tile/6_final.gds"
lib = { slow = "build/rot_tile/views/rot_tile_slow.lib", typical = "build/rot_tile/views/rot_tile_typical.lib", fast = "build/rot_tile/views/rot_tile_fast.lib" }

# the reset pin is the only asynchronous input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan test, so the reset is driven directly by the tester"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
