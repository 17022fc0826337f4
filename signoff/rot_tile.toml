# Rotation tile: implementation settings
include = "signoff/rot_tile.limits.toml"
design = "designs/rot_tile.json"
# The command's time-outs are multiplied by three, as at the top. Without it,
# on a loaded machine, its analysis of two mutants that only hold a clock gate
# open ran out of time, and both counted as survivors: 23 of 30 and 17 of 20 in
# the first attempt of release run 022, against 24 and 18 in its own --release
# run and in runs 017 and 019.
patience = 3

# The layout's folder, which a metal-only change replaces with its own (flow/eco.mk)
[vars]
layout = "build/rot_tile"

[files]
synth = "build/rot_tile/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The top's memories, which the top's bench needs to run the tile
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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
sdc = ["constraints/rot_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rot_tile/shift.sdc"]

# Port budgets derived from the top: the Baffin-DOA specification, section Tile
# port budgets, gives the derivation.
# crossings between tiles
[[timing.port]]
name = "eastward_*"
modes = ["func"]
input_ns = [-0.3, 4.0]
output_ns = [0.3, 6.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "westward_*"
modes = ["func"]
input_ns = [-0.3, 4.0]
output_ns = [0.3, 6.3]
driver = "sg13g2_buf_4"
load_ff = 20

# factor memory access, read word and readout fields
[[timing.port]]
name = "factor_read_data*"
modes = ["func"]
input_ns = [-0.3, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "factor_readout"
modes = ["func"]
output_ns = [0.3, 6.3]
load_ff = 20

[[timing.port]]
name = "factor_slot*"
modes = ["func"]
output_ns = [0.3, 6.3]
load_ff = 20

[[timing.port]]
name = "factor_word*"
modes = ["func"]
output_ns = [0.3, 6.3]
load_ff = 20

[[timing.port]]
name = "factor_*"
modes = ["func"]
output_ns = [-0.3, 2.0]
load_ff = 20

# synchronized reset and tile position
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.3, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"

# every other port in functional mode: clock and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.3, 4.0]
output_ns = [0.3, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.3, 10.0]
output_ns = [0.3, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

# Outline of release 1.2, from the tile's netlist and its spare cells at 58%
# (release 1.1 without spares was 876.96 um high); the locked die area bounds
# it
[[goal]]
figure = "die_width_um"
min = 790.08
max = 790.08

[[goal]]
figure = "die_height_um"
min = 884.52
max = 884.52

# the tile alone at its own ports, from the tile's sections of the specification
[[extra_bench]]
top = "rot_tile_tb"
files = ["tb/rot_tile_tb.sv"]
plusargs = [
  "+case=load_tile0",
  "+case=load_tile1",
  "+case=load_tile2",
  "+case=load_tile3",
  "+case=reset_tile0 +verilator+rand+reset+2 +verilator+seed+11 +seed=11",
  "+case=reset_tile1 +verilator+rand+reset+2 +verilator+seed+12 +seed=12",
  "+case=reset_tile2 +verilator+rand+reset+2 +verilator+seed+13 +seed=13",
  "+case=reset_tile3 +verilator+rand+reset+2 +verilator+seed+14 +seed=14",
  "+case=sparse_tile1 +verilator+rand+reset+2 +verilator+seed+15 +seed=15",
  "+case=edges_tile2",
  "+case=edges_tile0 +verilator+rand+reset+2 +verilator+seed+16 +seed=16",
  "+case=edges_tile3",
]
