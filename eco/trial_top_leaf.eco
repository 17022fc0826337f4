# Trial change of the top's 2.1 layout: spare group 11, in the receiver, as eco/trial_top.eco with the spare gate
# on a leaf of less insertion, after that trial read a flat skew of 0.705 ns with its fill
level baffin_doa
base ae1698223df32dabc577340182ef15f3
base_gds a81b1e4363932979b75cc6b3279b9d2e
block rot_tile e9a1b96f107a38c61d019033a211128d
use spare_11_buf_8 sg13g2_buf_8
use spare_11_nand2_a sg13g2_nand2_1
use spare_11_flop_a sg13g2_sdfrbpq_1
use spare_11_gate sg13g2_slgcp_1

# Buffer on _04844_
# The spare buffer takes the four of the net's eight loads that lie nearest it (37 to 47 um).
net eco_trial__04844_
connect spare_11_buf_8 A _04844_
connect spare_11_buf_8 X eco_trial__04844_
connect _14244_ B2 eco_trial__04844_
connect _14240_ B2 eco_trial__04844_
connect _14246_ A2 eco_trial__04844_
connect _11879_ B2 eco_trial__04844_

# Gate into the flop
# The two nearest logic outputs, both a22oi, 20 and 23 um from the gate; the flop's output stays unread.
net eco_trial_flop_d
connect spare_11_nand2_a A _07239_
connect spare_11_nand2_a B _07342_
connect spare_11_nand2_a Y eco_trial_flop_d
connect spare_11_flop_a D eco_trial_flop_d

# Clock
# The nearest leaf with fewer than 8 loads whose loads arrive at least 0.07 ns before those of clknet_leaf_7__01322_
# (3.451 against 3.528 ns with fill, slow corner), its buffer 45 um from the gate, has 7.
connect spare_11_gate CLK clknet_leaf_7__01320_
connect spare_11_gate GATE spare_11_high
