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
