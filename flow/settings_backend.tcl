# CORNERS
# Repair and reports time the slow and the fast corner together. The SRAM has
# one view, which serves both.
set corners {slow fast}
set corner_tags {slow SS fast FF}
set slow_liberty_files $liberty_files
set fast_liberty_files [lmap path $liberty_files {string map {_SS_ _FF_} $path}]

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# The plan derives these from the register map (plan, clocks). Leaves take
# the smaller buffers, the upper levels and the root the larger ones, and the
# tree builder sizes each by its load.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 60        ;# um
set clock_gate_pattern ICG*
set clock_gate_cluster_size 32
set clock_gate_diameter 60.0         ;# um, width plus height of a group
set clock_gate_least_flops 16
set clock_gate_sizes {16 ICGx2_ASAP7_75t_L 64 ICGx5_ASAP7_75t_L}   ;# most flops for each size
set sram_clock_lead 50               ;# ps ahead of the register mean, the SRAM's hold
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_tap_wire_cost 0.25          ;# ps of lead that one um of extra wire to a tap is worth
set clock_slew_aim 62.0              ;# ps at SS on every tree net where repeaters are used
set clock_repeater BUFx12f_ASAP7_75t_L
set clock_repeater_fanout 12
set clock_gate_sizes_up {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set clock_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_clock_branch 0              ;# 1: SRAM gates on a branch of their own from the clock port
set sram_gate_gap 0.5                ;# um between an SRAM's clock pin edge and its gate
set sram_gate_master ICGx5_ASAP7_75t_L
set sram_delay_buffer BUFx4f_ASAP7_75t_L
set sram_delay_stages_most 8          ;# a bound on the chain, in case the branch arrives late
set sram_delay_stage_ps 15.0          ;# ps of one chain stage at SS, for the retune on global routes
set sram_lead_extraction_gain 0.0       ;# ps that the lead gains from the tree step to extraction

# REPAIR AFTER THE TREE
set setup_margin 10                  ;# ps
set cts_hold_margin 4                ;# ps, the rest is left to the global routes
set hold_margin 12                   ;# ps, at both corners
set hold_buffer_pattern {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}   ;# by delay
set hold_chain_margin 2              ;# ps that one cell may fall short of the chain it replaces

# GLOBAL ROUTE
# M1 is left to the cells. Clock trunks keep off M4, which the hub fills, and
# detour less on M5 to M7. The adjustments stay small because only M6 crosses
# the SRAM row sideways, and larger ones left the hub short of tracks.
set route_layers M2-M7
set clock_route_layers M5-M7
set layer_adjustments {M2 0.15 M3 0.10 M4 0.05 M5 0.05 M6 0.0 M7 0.05}
set antenna_margin 10
set route_start_slack -20            ;# ps of setup at SS on global routes, below which detailed routing waits

# DETAILED ROUTE
set route_threads 8
set route_iterations 64

# FILL
# Each threshold voltage has its own implant, so each gets fillers of its own.
# The decap cells fill wide gaps with one instance where the plain fillers
# would take up to twenty.
set filler_cells {}
foreach vt $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set netlist_removed_cells [concat $tap_master $filler_cells]

# GDS
set cell_gds_files [lmap vt $vt_flavors {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set gds_allow_empty {fakeram_.*}

# ECO
set eco_source 6_final
set eco_setup_margin 22              ;# ps, the sign-off has read 5 to 7 ps more
set eco_hold_margin 8                ;# ps
set vt_swap_slack 80                 ;# ps of setup at SS from which logic tries RVT

# SPEED GRADE
if {[info exists ::env(GRADE)] && [file exists $::env(GRADE)/settings_backend.tcl]} {
    source $::env(GRADE)/settings_backend.tcl
}
