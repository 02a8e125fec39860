source flow/settings.tcl
source flow/settings_backend.tcl
source eco2/settings.tcl
set eco_dir $::env(ECO_PNR_DIR)
set eco_name $::env(ECO_NAME)
set_thread_count $threads

source flow/corners.tcl
read_db $::env(ECO_START_DB)
source $rc_script
set_dont_use $dont_use_cells
unset_dont_use $hold_buffer_pattern
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Register names keep the escaped brackets that the flow gave the others.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The cells and the pins of every net as they stand, to find what the patch
# and the repairs touch.
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

proc footprint {master_name} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

# Every net whose pins changed, or one of whose cells is new or moved, loses
# its wires and is routed again.
proc reroute_touched {cells_before nets_before} {
    lassign [snapshot] cells_after nets_after
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            dict set moved $name 1
            continue
        }
        lassign [dict get $cells_before $name] master location orient
        lassign $state master_after location_after orient_after
        if {$location ne $location_after || $orient ne $orient_after || [footprint $master] ne [footprint $master_after]} {
            dict set moved $name 1
        }
    }
    set touched {}
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $moved [string range $pin 0 [string last / $pin]-1]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $name
        }
    }
    return [list [dict keys $moved] $touched]
}

# Cells of the start layout that have moved, for the stage log.
proc report_moved {stage} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_start $name] && [lindex [dict get $::cells_start $name] 1] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    puts "eco: $stage, [llength $moved] cells of the start moved [lrange $moved 0 4]"
    return $moved
}

# New cells are legalized with every other cell locked, so that nothing of
# the start layout moves.
proc place_new {new_cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {FIRM FIXED LOCKED COVER} || [dict exists $new_cells [$inst getName]]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
    detailed_placement -max_displacement $::eco_max_displacement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

# START
# The signed-off layout is extracted and timed as it stands.
remove_fillers
lassign [snapshot] cells_start nets_start
puts "eco: start $::env(ECO_START_DB), [dict size $cells_start] cells"
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/${eco_name}_start.spef
foreach corner $corners {
    read_spef -corner $corner $eco_dir/${eco_name}_start.spef
}
read_layout_constraints 1
read_sdc constraints/sram_checks.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $eco_dir/${eco_name}_start.spef
}
report_corners "eco start"

# SRAM INPUTS
# The SRAM's setup and hold checks carry its 10% derate, which takes about
# 5 ps of hold from each input at FF. Inputs that the start leaves under the
# hold margin are repaired with the patch, at their own pins.
set sram_inputs {}
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin name] ne "clk"} {
            lappend sram_inputs $pin
        }
    }
}
set weak_nets {}
foreach path [find_timing_paths -to $sram_inputs -path_delay min -scene fast -slack_max $eco2_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend weak_nets [get_full_name [get_nets -of_objects [get_property $path endpoint]]]
}
set weak_nets [lsort -unique $weak_nets]
puts "eco: [llength $weak_nets] SRAM input nets under the hold margin of $eco2_hold_margin ps at the start"
source $::env(ECO_PATCH_DIR)/patch.tcl

# PATCH
global_route -start_incremental

set created [dict create]
foreach cell $eco_cells {
    lassign $cell name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: could not create $name"
    }
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set created [$inst getName] $inst
}
foreach name $eco_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "eco: could not create net $name"
    }
}
foreach connection $eco_connections {
    lassign $connection name pin space net_name
    set iterm [find_iterm [find_inst [db_name $name]] $pin]
    $iterm connect [find_net $net_name]
}
foreach reconnection $eco_reconnections {
    lassign $reconnection name pin old space net_name
    set iterm [find_iterm [find_inst $name] $pin]
    set current [$iterm getNet]
    if {$current eq "NULL" || [$current getName] ne [[find_net $old] getName]} {
        error "eco: $name/$pin is not on $old"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

# Cells that drive nothing once the patch is in go, with their nets.
set doomed [dict create]
foreach entry $eco_removed {
    dict set doomed [lindex $entry 0] [find_inst [lindex $entry 0]]
}
set removed 0
dict for {name inst} $doomed {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal] && ![dict exists $doomed [[$load getInst] getName]]} {
                error "eco: $name still drives [[$load getInst] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            error "eco: $name still drives a port"
        }
    }
}
dict for {name inst} $doomed {
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco: patch in, [dict size $created] cells added, $removed removed"

report_moved "patch in"
place_new $created
report_moved "new cells placed"
lassign [reroute_touched $cells_start $nets_start] moved touched
puts "eco: placed, [llength $moved] cells new or moved, [llength $touched] nets to route"
global_route -end_incremental

# The repairs time every net on its global route, so that the nets they
# change are estimated like the rest. Paths that the patch does not reach
# read pessimistic there but are held, and the final extraction judges them.
estimate_parasitics -global_routing
report_corners "eco patched"
write_db $eco_dir/${eco_name}_patched.odb

# REPAIR ON THE TOUCHED PATHS
# Only the new cells, the nets that the patch changed and the weak SRAM
# inputs may be repaired. A
# cell of the start keeps its size and place even where it drives such a net,
# which repair may buffer instead. Everything else is held as it was signed
# off.
set free_nets [dict create]
foreach name [concat $touched $weak_nets] {
    dict set free_nets $name 1
}
set free_cells $created
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
}
puts "eco: repair free on [dict size $free_cells] cells and [dict size $free_nets] nets"

# The repairs legalize their own cells and push cells of the start aside to
# make room. Those go back to their start places afterwards, and the new cells
# are legalized around them.
proc restore_start {} {
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_start $name]} {
            continue
        }
        lassign [dict get $::cells_start $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    puts "eco: $restored cells of the start put back in place"
}

lassign [snapshot] cells_patched nets_patched
global_route -start_incremental
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
    source $::env(ECO_REPAIR_HOOK)
}
repair_design
report_moved "design repaired"
repair_timing -setup -setup_margin $eco2_setup_margin
report_moved "setup repaired"
repair_timing -hold -hold_margin $eco2_hold_margin
report_moved "hold repaired"
set eco_repaired [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $cells_patched [$inst getName]]} {
        dict set eco_repaired [$inst getName] $inst
    }
}
dict for {name inst} $created {
    if {[$block findInst $name] ne "NULL"} {
        dict set eco_repaired $name $inst
    }
}
restore_start
place_new $eco_repaired
report_moved "repair legalized"
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
}
lassign [reroute_touched $cells_patched $nets_patched] moved_repair touched_repair
puts "eco: repaired, [llength $moved_repair] cells new or moved, [llength $touched_repair] nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "eco repaired"

# FILL
filler_placement $filler_cells
check_placement -verbose
report_moved "filled"
global_connect

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $eco_dir/${eco_name}_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    -bottom_routing_layer [lindex [split $route_layers -] 0] -top_routing_layer [lindex [split $route_layers -] 1]
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations"
if {$violations > 0} {
    error "eco route: $violations violations left, see $eco_dir/${eco_name}_drc.rpt"
}
set_thread_count $threads

# SAVE
write_db $eco_dir/${eco_name}.odb
write_def $eco_dir/${eco_name}.def
write_verilog -remove_cells $netlist_removed_cells $eco_dir/${eco_name}.v
write_verilog -include_pwr_gnd $eco_dir/${eco_name}_physical.v

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/${eco_name}.spef
foreach corner $corners {
    read_spef -corner $corner $eco_dir/${eco_name}.spef
}
report_corners "eco final"
report_clock_spread "eco final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $eco_dir/${eco_name}_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $eco_dir/${eco_name}_${corner}_hold.rpt
}

# NEW REGISTERS: CLOCK AND SLACK
# Each new register's clock arrival beside that of the registers that launch
# into it and capture from it, on the worst setup path each way.
proc arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return "-"
    }
    return [format %.1f [expr {($early + $late) / 2.0}]]
}
set report [open $eco_dir/${eco_name}_registers.txt w]
puts $report [format "%-36s %-6s %8s  %-40s %8s %8s  %-40s %8s %8s" register corner arrival \
    "worst launch into it" arrival slack "worst capture from it" arrival slack]
foreach entry $eco_new_registers {
    set name [db_name [lindex $entry 0]]
    set sta_name [get_full_name [get_cells -quiet [string map {\\ \\\\} $name]]]
    foreach corner $corners {
        set clock_pin [get_pins $sta_name/CLK]
        set arrival [arrival_at $clock_pin $corner]
        set into [lindex [find_timing_paths -to [get_pins $sta_name/D] -path_delay max -scene $corner -sort_by_slack] 0]
        set from [lindex [find_timing_paths -from $clock_pin -path_delay max -scene $corner -sort_by_slack] 0]
        set fields {}
        foreach path [list $into $from] side {launch capture} {
            if {$path eq ""} {
                lappend fields - - -
                continue
            }
            set point [expr {$side eq "launch" ? [get_property $path startpoint] : [get_property $path endpoint]}]
            set cell [get_cells -of_objects $point]
            set partner_clock [get_pins -quiet [get_full_name $cell]/CLK]
            lappend fields [get_full_name $cell] \
                [expr {$partner_clock eq "" ? "-" : [arrival_at $partner_clock $corner]}] \
                [format %.1f [get_property $path slack]]
        }
        puts $report [format "%-36s %-6s %8s  %-40s %8s %8s  %-40s %8s %8s" [lindex $entry 0] \
            [dict get $corner_tags $corner] $arrival {*}$fields]
    }
}
close $report
puts "eco: new registers' clocks and slack in $eco_dir/${eco_name}_registers.txt"

# GDS
exec klayout -zz -rd def_file=$eco_dir/${eco_name}.def -rd tech_file=$klayout_tech \
    -rd cell_gds=[join $cell_gds_files] -rd allow_empty=$gds_allow_empty \
    -rd gds_file=$eco_dir/${eco_name}.gds -r flow/stream_gds.py >@ stdout 2>@ stderr
