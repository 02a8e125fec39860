source flow/settings.tcl
source flow/settings_backend.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $pnr_dir/3_place.odb
read_layout_constraints 0
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $clock_route_layers

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a short tree of their own. They are
# taken off the clock and hung on the register tree afterwards. An SRAM with
# a clock gate of its own keeps it, and the gate's clock input is hung.
set srams {}
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set iterm [$inst findITerm clk]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            lappend sram_gates [list $inst [$driver getInst]]
        }
    }
    $iterm disconnect
    lappend srams $inst
    lappend sram_clock_pins $iterm
}

source flow/clock_gates.tcl

# SRAM GATES AT THE MACROS
# With a branch of its own, each SRAM's gate stands beside the macro's clock
# pin, so that the gated net is a short stub and the branch ends at the gate.
# The gate is sized up to drive the macro's clock pin within the tree's slew.
# They are legalized with the branch after the tree is built, because a
# legalization here changes the register tree (1,344 buffers and a mean of
# 408 ps at SS, against 544 and 331 without it).
if {$sram_clock_branch} {
    foreach pair $sram_gates {
        lassign $pair inst gate
        unset_dont_touch [get_cells [$gate getName]]
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
        set_dont_touch [get_cells [$gate getName]]
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set box [$inst getBBox]
        set width [[$gate getMaster] getWidth]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set gate_x [expr {[$box xMin] - round($sram_gate_gap * $dbu) - $width}]
        } else {
            set gate_x [expr {[$box xMax] + round($sram_gate_gap * $dbu)}]
        }
        $gate setLocation $gate_x $y
        $gate setPlacementStatus PLACED
    }
}

# CLOCK TREE
# Limits on skew and slew are the tree builder's own options, given by the
# make flow.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$::env(CTS_ARGS)
estimate_parasitics -placement
report_cts

# SCAN CHAINS AGAIN
# The chains are stitched again along the leaves of the tree, so that
# neighbours in a chain share their leaf buffer. Buffers of the first
# stitch are dropped with it. Its list serves every later stage.
set chain_list $pnr_dir/scan_chains.txt
source flow/scan.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own. The clock ports are left to
# the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
# Repairs would fold these into their own buffering.
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept"
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement


# CONSTRAINTS AFTER THE TREE
read_layout_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "clock tree"

if {$sram_clock_branch} {
    source flow/sram_branch.tcl
} else {
    # SRAMS ON THE REGISTER TREE
    # Each SRAM gets a buffer fed from the tree net whose arrival, plus that
    # buffer's own delay, lies the lead ahead of the register mean. Candidates are
    # the input pins of the tree's plain buffers, since every load on the same
    # net sees the same edge.
    set register_mean [dict create]
    foreach corner $corners {
        dict set register_mean $corner [mean_clock_arrival clk $corner]
    }
    set target [expr {[dict get $register_mean slow] - $sram_clock_lead}]

    set candidates {}
    set queue [list [$block findNet clk]]
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
            if {![get_property $lib_cell is_buffer]} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found x y
            lappend candidates [list $net $x $y [clock_arrival $pin slow]]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    puts "sram clock: [llength $candidates] tree pins, register mean [format %.1f [dict get $register_mean slow]] ps at slow, target [format %.1f $target] ps"

    proc pick_tap {sram_iterm delay} {
        lassign [$sram_iterm getAvgXY] found x y
        set best {}
        foreach candidate $::candidates {
            lassign $candidate net cx cy arrival
            set error [expr {abs($arrival + $delay - $::target)}]
            set distance [um [expr {abs($cx - $x) + abs($cy - $y)}]]
            set score [expr {$error + $distance * $::sram_tap_wire_cost}]
            if {$best eq {} || $score < [lindex $best 0]} {
                set best [list $score $net $arrival]
            }
        }
        return $best
    }

    set sram_buffers {}
    set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
    foreach inst $srams iterm $sram_clock_pins {
        lassign [pick_tap $iterm 15.0] score net arrival
        set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_clkbuf
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set out_net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        set owner [$iterm getInst]
        if {[$owner isDoNotTouch]} {
            $owner setDoNotTouch 0
            $iterm connect $out_net
            $owner setDoNotTouch 1
        } else {
            $iterm connect $out_net
        }
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
        $buffer setLocation [expr {$x + $outward * round(1.0 * $dbu)}] $y
        $buffer setPlacementStatus PLACED
        lappend sram_buffers [list $inst $buffer $net $arrival]
    }
    detailed_placement
    estimate_parasitics -placement

    # A second pick with the delay measured from the tapped net to the SRAM,
    # which takes in the new wire and the buffer.
    foreach entry $sram_buffers {
        lassign $entry inst buffer net arrival
        set delay [expr {[clock_arrival [get_pins [$inst getName]/clk] slow] - $arrival}]
        lassign [pick_tap [$inst findITerm clk] $delay] score new_net
        if {$new_net ne $net} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $new_net
        }
    }
    estimate_parasitics -placement
    foreach entry $sram_buffers {
        lassign $entry inst buffer
        set_dont_touch [get_cells [$buffer getName]]
    }
    report_corners "srams hung"
}

# CLOCK FIGURES
report_clock_spread "clock tree"
report_clock_skew
report_clock_latency

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
report_corners "setup repair"
unset_dont_use $hold_buffer_pattern

source flow/hold_report.tcl

repair_timing -hold -hold_margin $cts_hold_margin
source flow/hold_chains.tcl
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate, so it must fan out
# through buffers and not from the port.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set buffers 0
set widest 0
set queue [list $enable_net]
while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan enable: $buffers buffers, largest fanout $widest"
if {$buffers == 0} {
    error "scan enable: $scan_enable_port drives its loads without a buffer tree"
}

# TIMING
if {$sram_clock_branch} {
    set repeaters [repeat_clock_nets [[$block findBTerm clk] getNet] $clock_slew_aim slow]
    puts "clock repeaters: $repeaters after repair"
}
estimate_parasitics -placement
report_corners "after repair"
report_clock_spread "after repair"
if {$sram_clock_branch} {
    report_tree_slew "after repair"
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# SAVE
write_db $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def
