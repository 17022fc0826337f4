# Trial change of the top's 1.2 layout (run 034): spare group 11, in the collector
level baffin_doa
base 85d6e48731b4e14bbb8d6928d9789df0
block rot_tile 2b7c4e94ee7cc3be30ab9845539ed215
use spare_11_buf_8 sg13g2_buf_8
use spare_11_nand2_a sg13g2_nand2_1
use spare_11_flop_a sg13g2_sdfrbpq_1
use spare_11_gate sg13g2_slgcp_1

# Buffer on net1775
# The spare buffer takes the four of the net's eight loads that lie nearest it (34 to 42 um).
net eco_trial_net1775
connect spare_11_buf_8 A net1775
connect spare_11_buf_8 X eco_trial_net1775
connect _11946_ A eco_trial_net1775
connect _11934_ A1 eco_trial_net1775
connect _11944_ A eco_trial_net1775
connect _11914_ A eco_trial_net1775

# Gate into the flop
# Two logic outputs 6 and 8 um from the gate; the flop's output stays unread.
net eco_trial_flop_d
connect spare_11_nand2_a A _01836_
connect spare_11_nand2_a B _07718_
connect spare_11_nand2_a Y eco_trial_flop_d
connect spare_11_flop_a D eco_trial_flop_d

# Clock
# The nearest leaf of the tree with fewer than 8 loads, its buffer 14 um from the gate, has 4.
connect spare_11_gate CLK clknet_leaf_2__01198_
connect spare_11_gate GATE spare_11_high
