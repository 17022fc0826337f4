# Release 1.3: the counter mode, value bit 16 of configuration register 0, on the 1.2 top
level baffin_doa
block rot_tile 2b7c4e94ee7cc3be30ab9845539ed215
base 85d6e48731b4e14bbb8d6928d9789df0

use spare_06_nor2_a sg13g2_nor2_1
use spare_06_inv_a sg13g2_inv_2
use spare_06_nor2_b sg13g2_nor2_1
use spare_02_gate sg13g2_slgcp_1
use spare_02_flop_a sg13g2_sdfrbpq_1
use spare_02_inv_a sg13g2_inv_2
use spare_02_nor2_a sg13g2_nor2_1

# Load enable, in group 06 beside the header decode
# _01689_ is low for a good one-beat write of register 0 or 1, and bit 56 tells register 1 apart. _01673_ is the
# receiver's own accept term for a first beat, low when a framed beat starts a packet.
net counter_mode_write
connect spare_06_nor2_a A _01689_
connect spare_06_nor2_a B u_receiver.beat_data\[56\]
connect spare_06_nor2_a Y counter_mode_write
net counter_mode_write_n
connect spare_06_inv_a A counter_mode_write
connect spare_06_inv_a Y counter_mode_write_n
net counter_mode_load
connect spare_06_nor2_b A counter_mode_write_n
connect spare_06_nor2_b B _01673_
connect spare_06_nor2_b Y counter_mode_load

# Mode flop, in group 02 beside the counter
# The gate hangs on the logic branch's leaf of the receiver's beat gate, so the flop is clocked about as early
# as the counter's gated clock and no later than the tree's latest sink.
connect spare_02_gate CLK clknet_leaf_2_clock_branch_logic_4_out
connect spare_02_gate GATE counter_mode_load
connect spare_02_gate SCE net17
net u_receiver.counter_mode
connect spare_02_flop_a D u_receiver.beat_data\[16\]
connect spare_02_flop_a RESET_B net5335
connect spare_02_flop_a Q u_receiver.counter_mode

# Scan
# Chain 19 runs from dropped[0] to beat_data[33]; the mode flop goes between them. Its clock comes straight from
# its gate, about 0.33 ns ahead of beat_data[33]'s behind the beat gate's tree, so a buffer on its scan output
# holds that path.
use spare_02_buf_2 sg13g2_buf_2
connect spare_02_flop_a SCE fanout_scan_enable_0_581_out
connect spare_02_flop_a SCD u_receiver.dropped\[0\]
net counter_mode_scan
connect spare_02_buf_2 A u_receiver.counter_mode
connect spare_02_buf_2 X counter_mode_scan
connect u_receiver.beat_data\[33\]$_DFF_P_ SCD counter_mode_scan

# Saturation
# net1662 is high when counter bits 15 to 1 are all ones. It feeds both saturation terms, the cut packet's
# increment (_08994_) and the same cycle's second increment (_09009_), which now see it only in mode 0.
net counter_saturated_n
connect spare_02_inv_a A net1662
connect spare_02_inv_a Y counter_saturated_n
net counter_saturated
connect spare_02_nor2_a A counter_saturated_n
connect spare_02_nor2_a B u_receiver.counter_mode
connect spare_02_nor2_a Y counter_saturated
connect _08994_ A_N counter_saturated
connect _09009_ C counter_saturated

# Counter bit 15
# Synthesis made bit 15 sticky, since it never falls while the counter saturates: its next value is bit 15 or
# the carry into it. In mode 1 it must fall when that carry meets a set bit 15, so the flop's input is taken low
# then. The carry into bit 15 is bit 14 and either of _07538_ and _07682_, and _07685_ is low for the second.
use spare_02_inv_b sg13g2_inv_2
use spare_02_aoi21 sg13g2_a21oi_1
use spare_02_nand2_a sg13g2_nand2_1
use spare_02_nor2_b sg13g2_nor2_1
use spare_02_mux2 sg13g2_mux2_1
net counter_carry15_new
connect spare_02_inv_b A _07685_
connect spare_02_inv_b Y counter_carry15_new
net counter_carry15_n
connect spare_02_aoi21 A1 u_receiver.dropped\[14\]
connect spare_02_aoi21 A2 _07538_
connect spare_02_aoi21 B1 counter_carry15_new
connect spare_02_aoi21 Y counter_carry15_n
net counter_top_set_n
connect spare_02_nand2_a A u_receiver.counter_mode
connect spare_02_nand2_a B u_receiver.dropped\[15\]
connect spare_02_nand2_a Y counter_top_set_n
net counter_wrap
connect spare_02_nor2_b A counter_top_set_n
connect spare_02_nor2_b B counter_carry15_n
connect spare_02_nor2_b Y counter_wrap
# the mux's A1 stays on its group's tie-low net
net counter_bit15_next
connect spare_02_mux2 A0 _07686_
connect spare_02_mux2 S counter_wrap
connect spare_02_mux2 X counter_bit15_next
connect u_receiver.dropped\[15\]$_DFF_PP0_ D counter_bit15_next

# Readout of bit 15
# The count that a readout header takes is the counter after the cut packet's drop, whose bit 15 synthesis
# also made sticky (_07542_ is its complement). In mode 1 that bit is bit 15 exclusive-or the cut packet's carry
# into it, which is bit 14 and _07538_.
use spare_02_nand2_b sg13g2_nand2_1
use spare_02_xor2 sg13g2_xor2_1
use spare_06_mux2 sg13g2_mux2_1
net counter_cut_carry15_n
connect spare_02_nand2_b A u_receiver.dropped\[14\]
connect spare_02_nand2_b B _07538_
connect spare_02_nand2_b Y counter_cut_carry15_n
net counter_cut_bit15_n
connect spare_02_xor2 A u_receiver.dropped\[15\]
connect spare_02_xor2 B counter_cut_carry15_n
connect spare_02_xor2 X counter_cut_bit15_n
net counter_readout_bit15_n
connect spare_06_mux2 A0 _07542_
connect spare_06_mux2 A1 counter_cut_bit15_n
connect spare_06_mux2 S u_receiver.counter_mode
connect spare_06_mux2 X counter_readout_bit15_n
connect _14590_ A1 counter_readout_bit15_n
