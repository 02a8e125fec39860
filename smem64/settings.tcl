# DESIGN
set design_top smem64

# FLOORPLAN
set sram_count 16
set sram_rows 2
set sram_row_patterns {*u_sram_lower* *u_sram_upper*}  ;# south row first
set die_track_pitch 0.048            ;# pin tracks of M4 and M5
set die_track_residue 0.024          ;# mirrored copies land on the top's tracks

# PINS
# One layer an edge, so that every mirror keeps the pins on track.
set north_south_layers {M5}
set west_east_layers {M4}
set m5_pin_stride 1
set m4_pin_stride 1
set first_layer_share 1.0
set keepout_pin_layers {}            ;# no pin over the keep-out on any layer

# PLACEMENT
# At the block's density of 0.60 the copy-engine path bunched in the lower hub
# and the cut through SRAM 3 of the south row read 71.9% of its tracks (run
# K1). At 0.50 it read 67.1% (run K2).
set place_density 0.50
# Ready outputs on the west and east edges are driven from the register file
# near the keep-out, up to 290 um away, and without a limit placement left
# them on single buffers at -175.8 ps (run K2).
set output_port_slew 80               ;# ps

# PINS, HANDSHAKE
# The ready outputs were 360 um of wire from the hub's ready logic with the
# handshake at the south end of the copy and store pins, and read -149 ps at
# placement (run K3).
set handshake_pins_north 1
# The read throttle to req_ready is 449 ps of logic at ideal clocks against
# 487 ps, and the wire to the north-west pin took it to -73.9 ps at placement
# (run K4). Registering the bank counts instead moved 120 ps onto the swizzle
# inputs (run K6), so the wire is repaired at placement.
set place_setup_repair 1
