source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads

# One corner a session, so that no clock latency mixes corners.
set corner $::env(CORNER)
set corners $corner
set corner_tags [list $corner [dict get {slow SS fast FF} $corner]]
source flow/corners.tcl

# A placed design has estimated wires, and ideal clocks until the tree is built.
read_db $::env(DATABASE)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)]} {
    read_spef -corner $corner $::env(SPEF)
    read_layout_constraints 1
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    set_routing_layers -signal $route_layers -clock $clock_route_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    read_layout_constraints 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} elseif {[info exists ::env(TREE_BUILT)]} {
    estimate_parasitics -placement
    read_layout_constraints 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    read_layout_constraints 0
    estimate_parasitics -placement
}

# ENDPOINT CLASSES
# Clock gates and ports first, then the APB side and SRAMs, then register paths
# by the unit that ends them.
proc path_class {start end start_clock end_clock} {
    if {[string match */ENA $end] || [string match */SE $end]} {
        return clock_gate_enable
    }
    if {[get_ports -quiet $start] ne {}} {
        if {[string match tst_* $start]} {
            return tile_store_input
        }
        if {[string match q*_ready $start]} {
            return quadrant_ready_input
        }
        return request_input
    }
    if {[get_ports -quiet $end] ne {}} {
        if {[string match q* $end]} {
            return quadrant_output
        }
        return ready_output
    }
    if {$start_clock eq "pclk" || $end_clock eq "pclk"} {
        return apb_crossing
    }
    set start_cell [get_property [get_cells -of_objects [get_pins $start]] ref_name]
    set end_cell [get_property [get_cells -of_objects [get_pins $end]] ref_name]
    if {$end_cell eq $::sram_master} {
        return sram_setup
    }
    if {$start_cell eq $::sram_master} {
        return sram_clock_to_output
    }
    if {[string match u_issue.* $end]} {
        return issue_loop
    }
    if {[string match g_bank* $end] || [string match u_transpose.* $end]} {
        return crossbar
    }
    if {[string match g_return* $end]} {
        return tile_to_output
    }
    return other_register
}

# FAILING ENDPOINTS
# Worst path to each endpoint under the slack bound.
set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.0}]
foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 200000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $bound -scenes $corner]
    set counts {}
    set worst {}
    set example {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [get_name [get_property $path startpoint_clock]]
        set end_clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        set class [path_class $start $end $start_clock $end_clock]
        dict incr counts $class 0
        if {$slack < 0.0} {
            dict incr counts $class
        }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set example $class "$start -> $end"
        }
    }
    set name [dict get {max setup min hold} $check]
    puts [format "classes %s %s: %d endpoints at or under %.1f ps, %d failing" $name $corner [llength $paths] $bound \
        [tcl::mathop::+ 0 {*}[dict values $counts]]]
    foreach class [lsort [dict keys $counts]] {
        puts [format "class %s %s %-24s %6d failing, worst %7.1f ps  %s" $name $corner $class \
            [dict get $counts $class] [dict get $worst $class] [dict get $example $class]]
    }
}
puts [format "classes %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
