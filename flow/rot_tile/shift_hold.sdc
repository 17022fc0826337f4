# Shift mode lets the tile position change 0.3 ns before the mean clock
# arrival, as every other input, where functional mode allows none. The flow
# times only functional mode, so it takes the earlier of the two for hold.
set_input_delay {*}$outside -min -0.3 [get_ports tile_index*]
