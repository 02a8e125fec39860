source flow/settings.tcl
source flow/settings_backend.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $pnr_dir/4_cts.odb
# Ports keep the bare clock until the global routes decide the mean arrival.
read_layout_constraints 0
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_buffer_pattern

# GLOBAL ROUTE
set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Without -allow_congestion the router stops here if the routes do not fit
# their tracks. Markers of the placement's congestion estimate are dropped
# first, because a route that ends with no overflow stores none of its own and
# its report would list the old ones.
set marker_category [$block findMarkerCategory "Global route"]
if {$marker_category ne "NULL"} {
    odb::dbMarkerCategory_destroy $marker_category
}
file delete -force $pnr_dir/5_route_congestion.rpt
global_route -congestion_report_file $pnr_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_layout_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "global route"
report_clock_spread "global route"

# REPAIR ON GLOBAL ROUTES
# Setup reads worse here than after extraction, so it is repaired to zero
# only. Hold gets its full margin, since clock trunks detour in the hub.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
source flow/hold_chains.tcl
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route repaired"
report_clock_spread "global route repaired"

# ANTENNAS
# ASAP7's LEF carries no antenna rules, so the check is expected to be clean.
set antenna_count [check_antennas -report_file $pnr_dir/5_route_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin $antenna_margin
    set antenna_count [check_antennas -report_file $pnr_dir/5_route_antenna.rpt]
}
puts "antennas: $antenna_count nets over the ratio after global route"

# CONGESTION
# The router has kept every gcell edge within its real tracks, or it would
# have stopped. The report lists the edges above the adjusted capacity, which
# detailed routing can still use.
# A route with no edge above the adjusted capacity writes no report.
set report {}
if {[file exists $pnr_dir/5_route_congestion.rpt]} {
    set channel [open $pnr_dir/5_route_congestion.rpt r]
    set report [read $channel]
    close $channel
}
set crowded 0
set excess 0
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $report] {
    incr crowded
    incr excess $tracks
}
puts [format "global route: overflow 0, %d gcell edges above the adjusted capacity by %d tracks; setup WNS %.1f ps, hold WNS %.1f ps" \
    $crowded $excess [worst_slack -max] [worst_slack -min]]
write_db $pnr_dir/5_route_global.odb
if {[worst_slack -max] < $route_start_slack} {
    error "global route: setup misses by more than [expr {-$route_start_slack}] ps, detailed routing not started"
}

# FILL
# Fillers go in ahead of detailed routing, so that the router sees every
# shape of the rows.
filler_placement $filler_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    -bottom_routing_layer [lindex [split $route_layers -] 0] -top_routing_layer [lindex [split $route_layers -] 1]
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
    error "detailed route: $violations violations left, see $pnr_dir/5_route_drc.rpt"
}

# SAVE
write_db $pnr_dir/5_route.odb
write_def $pnr_dir/5_route.def
