source flow/settings.tcl

foreach variable {DEF SDC CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "clock: $variable is not set"
    }
}
set corner $::env(CORNER)
set judged [expr {[info exists ::env(JUDGE)] && $::env(JUDGE) eq "1"}]

# LIBRARIES OF THE CORNER
# The SRAM has one typical view, which serves every corner.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    set corner_lib [string map [list _${lib_corner}_ _${corner}_] $lib]
    if {![file exists $corner_lib]} {
        error "clock: no $corner view $corner_lib"
    }
    read_liberty $corner_lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS
# Extracted ones when given, else extracted from the routed wires, else
# estimated from placement as the flow estimates them.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "from $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set parasitics "extracted from the routed wires"
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "clock: %s utilization %.1f%% of the core less the SRAMs, %.1f%% of the core with them (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $corner [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts "clock: $corner parasitics $parasitics"

# CLOCK SOURCES
# Each clock pin is traced back through buffers and inverters to its port,
# noting the clock gate it passes.
set source_of_net [dict create]
proc clock_source {net} {
    if {[dict exists $::source_of_net $net]} {
        return [dict get $::source_of_net $net]
    }
    set result {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] {}]
        }
    }
    if {$result eq {}} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set inputs [list $clock_pin]
            } else {
                set inputs {}
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                        lappend inputs $pin
                    }
                }
            }
            if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
                error "clock: [$net getName] is driven by [$driver getName], which is no buffer, inverter or clock gate"
            }
            lassign [clock_source [[lindex $inputs 0] getNet]] port gate
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate [string map {\\ {}} [$driver getName]]
            }
            set result [list $port $gate]
        }
    }
    if {$result eq {}} {
        error "clock: [$net getName] has no driver"
    }
    dict set ::source_of_net $net $result
    return $result
}

proc sta_pin {inst pin_name} {
    set name "[string map {\\ {}} [$inst getName]]/$pin_name"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clock: timing finds no pin $name"
    }
    return $pin
}

set groups [dict create]
set gate_of [dict create]
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sram_pins [sta_pin $inst clk]
        continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        error "clock: register [$inst getName] has no clock"
    }
    lassign [clock_source [$clock_iterm getNet]] port gate
    if {$port ni [list $core_clock $apb_clock]} {
        error "clock: the clock of [$inst getName] comes from $port"
    }
    set pin [sta_pin $inst CLK]
    dict lappend groups "$port registers" $pin
    if {$gate ne {}} {
        dict lappend groups "$port gated registers" $pin
        dict lappend gate_of $gate $pin
    } else {
        dict lappend groups "$port free registers" $pin
    }
}
dict set groups "SRAM clock pins" $sram_pins
if {![dict exists $groups "$core_clock registers"] || $sram_pins eq {}} {
    error "clock: no registers on $core_clock or no SRAM"
}

# PORT REGISTERS
# Registers that take data from an input port or give it to an output port,
# leaving out clocks, resets and scan.
set excluded [list $core_clock $apb_clock rst_n presetn $scan_enable_port]
set data_inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    regsub {\[.*$} $name {} base
    if {$base in $excluded || $base eq $scan_in_port || $base eq $scan_out_port} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    regsub {\[.*$} [get_full_name $port] {} base
    if {$base ne $scan_out_port} {
        lappend data_outputs $port
    }
}
set port_cells [dict create]
foreach cell [sta::get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [sta::get_fanin -to $data_outputs -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
set port_pins {}
foreach pin [dict get $groups "$core_clock registers"] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_cells $cell_name]} {
        lappend port_pins $pin
    }
}
dict set groups "$core_clock port registers" $port_pins

# ARRIVAL AND SLEW
# Late arrivals of the rising edge, in ps.
proc figures {pins} {
    set arrivals {}
    set slews {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
    }
    set count [llength $arrivals]
    if {$count == 0} {
        return {}
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    return [list $count $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}

set order [list "$core_clock registers" "$core_clock port registers" "$core_clock gated registers" \
    "$core_clock free registers" "SRAM clock pins" "$apb_clock registers"]
puts [format "clock: %s %-24s %6s %8s %8s %8s %8s %8s" $corner group count min mean max spread slew]
set results [dict create]
foreach name $order {
    if {![dict exists $groups $name]} {
        puts [format "clock: %s %-24s %6d" $corner $name 0]
        continue
    }
    set result [figures [dict get $groups $name]]
    if {$result eq {}} {
        puts [format "clock: %s %-24s %6d" $corner $name 0]
        continue
    }
    dict set results $name $result
    puts [format "clock: %s %-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $name {*}$result]
}

# GATED GROUPS
# The spread within each gate's registers, and between the gates' means.
set means {}
set widest 0.0
set widest_gate {}
dict for {gate pins} $gate_of {
    lassign [figures $pins] count low mean high spread
    lappend means $mean
    if {$spread >= $widest} {
        set widest $spread
        set widest_gate $gate
    }
}
if {$means ne {}} {
    puts [format "clock: %s %d clock gates, their means spread %.1f ps, widest within one gate %.1f ps (%s)" \
        $corner [dict size $gate_of] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $widest $widest_gate]
}

set lead [expr {[lindex [dict get $results "$core_clock registers"] 2] - [lindex [dict get $results "SRAM clock pins"] 2]}]
set register_slew [lindex [dict get $results "$core_clock registers"] 5]
if {[dict exists $results "$apb_clock registers"]} {
    set register_slew [expr {max($register_slew, [lindex [dict get $results "$apb_clock registers"] 5])}]
}
puts [format "clock: %s SRAM clock pins lead the mean register arrival by %.1f ps" $corner $lead]

# LIMITS
# Judged at one corner: the slew at register clock pins, and the SRAMs'
# lead over the register tree that the plan sets.
if {$judged} {
    foreach variable {SLEW_LIMIT SRAM_LEAD SRAM_LEAD_TOLERANCE} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            error "clock: $variable is not set"
        }
    }
    set failed {}
    if {$register_slew >= $::env(SLEW_LIMIT)} {
        lappend failed "slew"
    }
    if {abs($lead - $::env(SRAM_LEAD)) > $::env(SRAM_LEAD_TOLERANCE)} {
        lappend failed "lead"
    }
    set verdict [expr {$failed eq {} ? "PASS" : "FAIL"}]
    puts [format "CHECK clock %s %s: register clock slew %.1f ps (limit %s), SRAM lead %.1f ps (%s +/- %s)" \
        $verdict $corner $register_slew $::env(SLEW_LIMIT) $lead $::env(SRAM_LEAD) $::env(SRAM_LEAD_TOLERANCE)]
    exit [expr {$failed ne {}}]
}
