# Rotation tile flow settings, by stage

TILE_BUILD := build/rot_tile

# kit
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# synthesis
TILE_RTL ?= rtl/baffin_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
# Scan flops come in by the swap after the floorplan, latches and tristates
# are not wanted, and the delay cells are left to hold repair.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2

# floorplan
CORE_UTILIZATION := 58
DIE_WIDTH := 790.08
DIE_WIDTH_MIN := 784.48
DIE_WIDTH_MAX := 800.0
PIN_LAYER_VERTICAL := Metal2
PIN_LAYER_HORIZONTAL := Metal3

# scan
SCAN_FLOPS := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
    sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_CHAINS := 4

# spare cells: the groups' mix and count, which the floorplan counts into the
# utilization and the scan stage places
SPARE_SPEC := flow/common/spares.spec

# power grid
RAIL_WIDTH := 0.44
STRAP_WIDTH := 2.2
STRAP_PITCH := 50.4
STRAP_OFFSET := 12.6

# placement
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal4
PLACE_DENSITY := 0.68
PNR_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dll* sg13g2_dlh* \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2

# clock tree
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 120
CTS_MAX_SKEW := 0.15
# Buffers ahead of the gates are made smaller after the tree, while their own
# output slew on estimated wires stays within the aim and the gates and ungated
# registers behind them move together within this spread (ns). At 0.25 the tile
# missed hold by 0.03 ns. Routed, the farthest loads can end above the aim, and
# the clock slew repair (CLOCK_SLEW_TARGET) strengthens their drivers.
CLOCK_SLEW_AIM := 0.2
CLOCK_AHEAD_SPREAD := 0.1
# No gate or register ends more than this much later. The tile's clock latency
# sets the top's tree target: in release 1.2's first layouts the smaller
# buffers made the tile 0.25 ns later than in 1.1, the top's registers with it,
# and the reset's recovery bound at the top lost as much.
CLOCK_AHEAD_LATER := 0.15

# repair
# Sign-off reads setup slack about 0.1 to 0.3 ns above the flow's own figure.
# At 0.5 the reset's paths into the unit clock gates, behind the hold delay on
# rst_n, kept 0.74 ns at sign-off in release 1.2's first layouts, below 1.1's
# 0.77; at 0.65 the tile keeps 0.86 ns for some 130 more repair cells.
SETUP_MARGIN := 0.65
HOLD_MARGIN := 0.02
HOLD_REPAIR_OPTIONS :=

# routing
MIN_CLOCK_LAYER := Metal2
LAYER_ADJUSTMENTS := Metal1 0.5 Metal2 0.65 Metal3 0.15 Metal4 0.15
DIODE_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 10

# clock slew repair on the routed tile: every clock net ends below this at the
# slow corner on extracted wires with sign-off's capacitance scale, 0.01 ns
# under the SDC's 0.2 ns on clock paths
CLOCK_SLEW_TARGET := 0.19

# final
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# views: a lane to each pin is the pin's layer's spacing to a wide shape
# (0.24 um on Metal2 to Metal4) plus half its minimum wire width (0.10 um)
# wider than the pin on each side
ABSTRACT_LANE_MARGIN := 0.34

# what the stage scripts see
TILE_SETTINGS := TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SRAM_LEF RC_FILE RCX_RULES \
    CORE_UTILIZATION DIE_WIDTH DIE_WIDTH_MIN DIE_WIDTH_MAX PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL \
    SCAN_FLOPS SCAN_CHAINS SPARE_SPEC RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PNR_DONT_USE \
    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_SLEW_AIM CLOCK_AHEAD_SPREAD CLOCK_AHEAD_LATER SETUP_MARGIN \
    HOLD_MARGIN HOLD_REPAIR_OPTIONS MIN_CLOCK_LAYER LAYER_ADJUSTMENTS DIODE_CELL ANTENNA_MARGIN \
    CLOCK_SLEW_TARGET FILL_CELLS TYP_LIB CELL_GDS SRAM_GDS LAYER_MAP
