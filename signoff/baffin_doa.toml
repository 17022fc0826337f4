# Top level: implementation settings
include = "signoff/baffin_doa.limits.toml"
design = "$design"
patience = 3

# The design description and synthesized netlist, the folders of the top's layout, of the tile's layout and views,
# and of the tile's sign-off run. A change after release replaces them with its own (flow/eco.mk).
[vars]
design = "design.json"
synth = "build/baffin_doa/1_synth.v"
layout = "build/baffin_doa"
tile_layout = "build/rot_tile"
tile_signoff = "build/rot_tile/signoff"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The layout is made with the kit's own technology and cell LEF, whose via rules (viaTop1Array, viaTop2Array)
# the flow platform's copy names differently.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Timing takes the kit's own Liberty, which the layout and flat timing use too. By default it read the flow
# platform's older copy, whose pin capacitances have no rise and fall range, and the top's worst flat path read
# 0.18 ns faster there (run 029).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/baffin_doa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baffin_doa/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The tile's views as its view build wrote them; its abstract leaves a lane from the edge to each signal pin.
[[macro]]
name = "rot_tile"
lef = "$tile_layout/views/rot_tile.lef"
gds = "$tile_layout/6_final.gds"
lib = { slow = "$tile_layout/views/rot_tile_slow.lib", typical = "$tile_layout/views/rot_tile_typical.lib", fast = "$tile_layout/views/rot_tile_fast.lib" }
# the tile's own sign-off run on this GDS, from make rot_tile-signoff
report = "$tile_signoff/report.json"

# The top has over 10,000 cells and a die of 7.7 mm2, on which the extra rules take over an hour on one core.
# They are left out as at a release, and the main rules run in full. The density rules run on the complete GDS,
# whose fill both levels draw in their own top cells.
[decks]
extra_rules = false
density = true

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

# Release 2.0 is the 125 MHz grade. The limits allow up to 8.5 ns, so the
# grade's own period is held here.
[[goal]]
figure = "period_ns"
max = 8.0

# Outline of release 1.2, from the synthesized cells, the spare cells and the
# tiles at 52% (release 1.1 without spares was 3900.96 x 1950.48 um); the
# locked die area bounds it
[[goal]]
figure = "die_width_um"
min = 3916.08
max = 3916.08

[[goal]]
figure = "die_height_um"
min = 1958.04
max = 1958.04

# Scan test entered with a snapshot and a readout in flight, then a reset and
# readouts checked against the model; it fails on an assertion that is not
# off in scan test
[[extra_bench]]
top = "baffin_doa_scan_tb"
files = ["tb/baffin_doa_scan_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
