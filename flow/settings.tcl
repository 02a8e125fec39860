# DESIGN
set design_top smem
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# TECHNOLOGY
set tech_dir build/tech
set removed_layers {V7 M8 V8 M9 V9 Pad}
set tech_lef $tech_dir/asap7_7m.lef
set klayout_tech $tech_dir/asap7_7m.lyt
set rcx_rules $tech_dir/rcx_patterns.rules
set rc_script $tech_dir/setRC.tcl
set tracks_script $tech_dir/make_tracks.tcl

# LIBRARIES
set vt_flavors {L R SL}
set lib_corner SS
set sram_master fakeram_256x128
set cell_lefs {}
set liberty_files {}
foreach vt $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO OA SIMPLE} {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    }
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
}
lappend cell_lefs $platform_dir/lef/$sram_master.lef
lappend liberty_files $platform_dir/lib/NLDM/$sram_master.lib
# Sizing left free moves nine cells in ten to RVT and loses the speed that LVT
# was chosen for, so RVT stays out until hold repair and the ECO's swaps by
# slack.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* *_ASAP7_75t_R}

# FLOORPLAN
set site asap7sc7p5t
set core_margin 0.54                 ;# two rows, keeps the grid's strap ends inside the die
set target_utilization 0.46
set aspect_ratio 1.2                 ;# width over height
set flop_pattern {DFFHQNx*}
set scan_flop_prefix SDFH
set sram_count 8
set sram_channel 8.0                 ;# between the pin edges of a pair
set sram_back_gap 0.216              ;# between the backs of neighbouring pairs
set row_end_clearance 10.0
set macro_halo 2.0
set sram_y_grid 2.16                 ;# rows (0.27) and M4 tracks (0.048) both land on it
set keepout_size 15.0
set keepout_blocked_layers {M1 M2 M3 M4 M5}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# PINS
set north_south_layers {M5 M7}
set west_east_layers {M4 M6}
set m5_pin_stride 3                  ;# every third free track
set m4_pin_stride 3
set first_layer_share 0.667          ;# of each group's pins on M5 or M4
set pin_corner_clearance 1.0
set pin_group_gap 1.0
set pin_length 0.4
set clock_pin_gap 1.0                ;# clk and rst_n above the top of the SRAM row

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 3.6
set m5_strap_offset 0.3
set m6_strap_width 0.544
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 1.0
set m7_strap_width 0.544
set m7_strap_spacing 0.096
set m7_strap_pitch 4.0
set m7_strap_offset 1.0
set m6_m7_cut_pitch 0.078            ;# V6 cuts 46 nm apart, the deck asks 45
set m6_track_limit 0.15
set m7_track_limit 0.40
set feed_spacing 28.0                 ;# under the specification's 40, since the drop falls with it
set feed_length 2.0

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set core_clock clk
set core_chains 16
set apb_clock pclk
set sync_first_stage {*_sync.meta*}  ;# name of a synchronizer's first flop, besides the structural test
set chain_band 5.4                   ;# height of one serpentine band in the stitch order
set group_band 10.8                  ;# the same for the centres of clock groups

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set place_density 0.60
set layer_adjustment 0.25

# SPEED GRADE
# A grade's folder may hold settings of its own, read after the block's.
if {[info exists ::env(GRADE)] && [file exists $::env(GRADE)/settings.tcl]} {
    source $::env(GRADE)/settings.tcl
}
