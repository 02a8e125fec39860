source flow/settings.tcl
source flow/settings_backend.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $pnr_dir/$eco_source.odb
source $rc_script
set_dont_use $dont_use_cells
unset_dont_use $hold_buffer_pattern
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/7_eco_start.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/7_eco_start.spef
}
read_layout_constraints 1
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/7_eco_start.spef
}
report_corners "eco start"

# The cells and the pins of every net as they stand, to find what the
# repairs touch. A cell is known by its footprint, since the flavours of a
# cell have the same pins and a swap between them needs no new wire.
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# REPAIR
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental
if {$sram_clock_branch} {
    source flow/sram_branch_tune.tcl
    tune_sram_branch "eco start"
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
source flow/hold_chains.tcl
repair_timing -hold -hold_margin $eco_hold_margin

# LEAKAGE AND INTERNAL POWER
set setup_margin_ps $eco_setup_margin
source flow/vt_recovery.tcl

# A swap to a slower flavour weakens a driver, so a grade may repair slew and
# load once more after them, without the slow hold cells, and then setup.
if {[info exists eco_recovery_repair]} {
    set_dont_use $hold_buffer_pattern
    repair_design {*}$eco_recovery_repair
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use $hold_buffer_pattern
}

# Cells that the repairs left alone are locked, so that legalizing moves only
# new and resized ones.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed or whose cells moved is routed again.
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set moved $name 1
    }
}
set rerouted 0
dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [string range $pin 0 [string last / $pin]-1]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "eco repaired"

# FILL
filler_placement $filler_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/7_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    -bottom_routing_layer [lindex [split $route_layers -] 0] -top_routing_layer [lindex [split $route_layers -] 1]
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations"
if {$violations > 0} {
    error "eco route: $violations violations left, see $pnr_dir/7_eco_drc.rpt"
}
set_thread_count $threads

# SAVE
write_db $pnr_dir/7_eco.odb
write_def $pnr_dir/7_eco.def
write_verilog -remove_cells $netlist_removed_cells $pnr_dir/7_eco.v
write_verilog -include_pwr_gnd $pnr_dir/7_eco_physical.v

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/7_eco.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/7_eco.spef
}
report_corners "eco final"
report_clock_spread "eco final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $pnr_dir/7_eco_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $pnr_dir/7_eco_${corner}_hold.rpt
}

# GDS
exec klayout -zz -rd def_file=$pnr_dir/7_eco.def -rd tech_file=$klayout_tech \
    -rd cell_gds=[join $cell_gds_files] -rd allow_empty=$gds_allow_empty \
    -rd gds_file=$pnr_dir/7_eco.gds -r flow/stream_gds.py >@ stdout 2>@ stderr
