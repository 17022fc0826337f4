# Trial change of the top's 2.2 layout: tile 2's gate takes its enable through spare group 05's buffer, 363 um away
# in the logic band, as a later change to the tiles' gate enables would route it
level baffin_doa
base 227e9037c17eb6d0fc1576d93fdd88dc
base_gds 01e4a05659c9574fdaf42f01a71c3407
block rot_tile e9a1b96f107a38c61d019033a211128d
use spare_05_buf_2 sg13g2_buf_2

# Enable of u_tile2_clock_gate
# _01568_ runs from the inverter behind tile2_clock_enable to the gate's GATE pin.
net eco_trial_tile2_enable
connect spare_05_buf_2 A _01568_
connect spare_05_buf_2 X eco_trial_tile2_enable
connect u_tile2_clock_gate GATE eco_trial_tile2_enable
