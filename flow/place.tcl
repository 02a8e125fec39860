source flow/settings.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $pnr_dir/2_pdn.odb
source flow/read_constraints.tcl
source $rc_script
# The platform prices clock wires as a thin layer, but the tree will run on M5 and above.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
# Port buffers come with the clock tree. Where the settings limit the slew at
# the output ports, repair buffers the long wires to the pins before that.
if {[info exists output_port_slew]} {
    set_max_transition $output_port_slew [all_outputs]
}
estimate_parasitics -placement
repair_design

# SCAN CHAINS
# The stitch adds long nets to the scan ports, so the design rules are
# repaired once more.
source flow/scan.tcl
estimate_parasitics -placement
repair_design

# Where the settings ask, setup is repaired on the placed design too.
if {[info exists place_setup_repair] && $place_setup_repair} {
    estimate_parasitics -placement
    repair_timing -setup
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# TIMING
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps (ideal clocks, SS)" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
global_route -congestion_report_file $pnr_dir/3_place_congestion.rpt -allow_congestion

# Vertical cuts through each SRAM row: nets that cross each cut on M4 and M6
# against the tracks there. M4 is blocked over the SRAMs, and the grid's M6
# straps take their share of M6.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set worst 0.0
foreach row_key [lsort -integer [dict keys $rows]] {
    set srams [lsort -integer -index 0 [dict get $rows $row_key]]
    set row_low [lindex $srams 0 1]
    set row_high [lindex $srams 0 3]
    set cuts {}
    foreach box $srams {
        lappend cuts [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
    for {set i 0} {$i < [llength $srams] - 1} {incr i} {
        set gap_low [lindex $srams $i 2]
        set gap_high [lindex $srams [expr {$i + 1}] 0]
        if {$gap_high > $gap_low} {
            lappend cuts [expr {($gap_low + $gap_high) / 2}]
        }
    }
    set cuts [lsort -integer $cuts]

    set crossing [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {M4 M6}} {
                continue
            }
            set box [$guide getBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$middle <= $row_low || $middle >= $row_high} {
                continue
            }
            foreach cut $cuts {
                if {[$box xMin] < $cut && [$box xMax] > $cut} {
                    dict set crossing $cut $layer [$net getName] 1
                }
            }
        }
    }

    puts "congestion: vertical cuts through the SRAM row, y [um $row_low] to [um $row_high] um"
    puts [format "%10s %9s %9s %9s %9s %7s" "x um" "M4 used" "M4 free" "M6 used" "M6 free" "share"]
    foreach cut $cuts {
        set free [dict create M4 0 M6 0]
        foreach layer {M4 M6} {
            set layer_object [$tech findLayer $layer]
            lassign [[$block findTrackGrid $layer_object] getGridPatternY 0] origin count step
            set reach [expr {[$layer_object getSpacing [$layer_object getWidth] 0] + [$layer_object getWidth] / 2}]
            for {set k 0} {$k < $count} {incr k} {
                set y [expr {$origin + $k * $step}]
                if {$y <= $row_low || $y >= $row_high} {
                    continue
                }
                set blocked 0
                if {$layer eq "M4"} {
                    foreach box $srams {
                        if {$cut > [lindex $box 0] && $cut < [lindex $box 2]} {
                            set blocked 1
                        }
                    }
                } else {
                    foreach box $straps {
                        if {$cut > [lindex $box 0] && $cut < [lindex $box 2] && $y > [lindex $box 1] - $reach && $y < [lindex $box 3] + $reach} {
                            set blocked 1
                            break
                        }
                    }
                }
                if {!$blocked} {
                    dict incr free $layer
                }
            }
        }
        set used [dict create M4 0 M6 0]
        foreach layer {M4 M6} {
            if {[dict exists $crossing $cut $layer]} {
                dict set used $layer [dict size [dict get $crossing $cut $layer]]
            }
        }
        set share [expr {double([dict get $used M4] + [dict get $used M6]) / max(1, [dict get $free M4] + [dict get $free M6])}]
        set worst [expr {max($worst, $share)}]
        puts [format "%10.2f %9d %9d %9d %9d %6.1f%%" [um $cut] [dict get $used M4] [dict get $free M4] \
            [dict get $used M6] [dict get $free M6] [expr {100 * $share}]]
    }
}
puts [format "congestion: worst cut %.1f%% of its M4 and M6 tracks" [expr {100 * $worst}]]

set channel [open $pnr_dir/3_place_congestion.rpt r]
set report [read $channel]
close $channel
set gcells 0
set overflow 0
foreach {match excess} [regexp -all -inline {congestion:(\d+)} $report] {
    incr gcells
    incr overflow $excess
}
puts "congestion: $gcells gcells over the adjusted capacity, by $overflow tracks in all"

# FLOW CHECKS
# The placed design must have every endpoint constrained, legal macros and
# every supply pin on its net.
check_setup -unconstrained_endpoints > $pnr_dir/3_place_unconstrained.rpt
if {[file size $pnr_dir/3_place_unconstrained.rpt] > 0} {
    error "check: unconstrained endpoints, see $pnr_dir/3_place_unconstrained.rpt"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "check: macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "check: macro [$inst getName] overlaps another"
        }
    }
    lappend macros $box
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "check: $open_supplies supply pins on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "check: endpoints constrained, [llength $macros] macros legal, every supply pin connected"

# SAVE
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def

# Taps have no timing view, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells [list $tap_master] $pnr_dir/3_place.v
