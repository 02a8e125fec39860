source flow/settings.tcl

foreach variable {DEF SDC CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "clock report: $variable is not set"
    }
}
set def_file $::env(DEF)
set sdc_file $::env(SDC)
set corner $::env(CORNER)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
if {$corner ni {SS TT FF}} {
    error "clock report: corner $corner is none of SS, TT and FF"
}
foreach file [list $def_file $sdc_file {*}$spef_file] {
    if {![file isfile $file]} {
        error "clock report: no file $file"
    }
}

# A failed run must leave no report behind.
if {$report_file ne ""} {
    file delete $report_file
}
set report_lines {}
proc say {line} {
    lappend ::report_lines $line
    puts $line
}

# LIBRARIES OF THE CORNER
# The SRAM has one typical view, which serves every corner.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    set corner_lib [string map [list _${lib_corner}_ _${corner}_] $lib]
    if {![file exists $corner_lib]} {
        error "clock report: no $corner view $corner_lib"
    }
    read_liberty $corner_lib
}
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS AND CONSTRAINTS
# Port budgets count from the register nearest the mean clock arrival, as in
# the layout flow, so the parasitics that decide that register are in before
# the constraints are read. Estimated clock wires only take the clock layer
# once the clocks exist, so the estimate is made again after them.
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "no SPEF, parasitics estimated from placement"
}

set ::clock_tree_built 1
set ::scan_en_free 1
source flow/read_constraints.tcl
set_false_path -setup -from [get_ports $scan_enable_port]
foreach clock [list $core_clock $apb_clock] {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "clock report: $sdc_file defines no clock $clock"
    }
}
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
    estimate_parasitics -placement
}

say "clock report: corner $corner, DEF $def_file, $parasitics, constraints $sdc_file"

# CLOCK TREE
# Each clock is followed from its port through buffers, inverters and clock
# gates down to the register and SRAM clock pins.
set cell_kinds [dict create]
proc cell_kind {master iterm} {
    set name [$master getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match ICG* $name]} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
    }
    if {![dict exists $::cell_kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        set kind other
        if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
            set kind inverter
        } elseif {[$master isSequential]} {
            set kind register
        }
        dict set ::cell_kinds $name $kind
    }
    return [dict get $::cell_kinds $name]
}

proc sta_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Returns {cells sinks}: cells maps a name to {level master kind fanout area},
# sinks maps a clock pin name to {kind gated}.
proc clock_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock report: no net on the clock port $port"
    }
    set cells [dict create]
    set sinks [dict create]
    set frontier [list [$bterm getNet] 0]
    set level 0
    while {$frontier ne {}} {
        incr level
        set next {}
        foreach {net gated} $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin_name "[sta_name $inst]/[[$iterm getMTerm] getName]"
                set kind [cell_kind $master $iterm]
                switch $kind {
                    sram -
                    register {
                        if {$kind eq "register" && [[$iterm getMTerm] getName] ne "CLK"} {
                            error "clock report: $port reaches $pin_name, which is no clock pin"
                        }
                        dict set sinks $pin_name [list $kind $gated]
                    }
                    buffer -
                    inverter -
                    gate {
                        set outputs {}
                        foreach pin [$inst getITerms] {
                            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                                lappend outputs [$pin getNet]
                            }
                        }
                        if {[llength $outputs] != 1} {
                            error "clock report: clock cell $pin_name drives [llength $outputs] nets"
                        }
                        set output [lindex $outputs 0]
                        set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
                        dict set cells [sta_name $inst] [list $level [$master getName] $kind [sink_count $output] $area]
                        lappend next $output [expr {$gated || $kind eq "gate"}]
                    }
                    default {
                        error "clock report: $port reaches $pin_name ([$master getName]), which is neither a clock cell nor a register"
                    }
                }
            }
        }
        set frontier $next
    }
    if {[dict size $sinks] == 0} {
        error "clock report: $port reaches no register"
    }
    return [list $cells $sinks]
}

proc count_by {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $counts]]
    return [join [lmap {name count} $ranked {string cat "$name $count"}] ", "]
}

proc cell_area {cells} {
    return [tcl::mathop::+ 0.0 {*}[lmap cell [dict values $cells] {lindex $cell 4}]]
}

proc masters_of {cells kind} {
    set masters {}
    dict for {name cell} $cells {
        if {[lindex $cell 2] eq $kind} {
            lappend masters [lindex $cell 1]
        }
    }
    return $masters
}

lassign [clock_tree $core_clock] core_cells core_sinks
lassign [clock_tree $apb_clock] apb_cells apb_sinks
if {[dict size $core_cells] == 0} {
    error "clock report: no clock cell on $core_clock"
}
set clock_cells [dict merge $core_cells $apb_cells]

say ""
say "CLOCK TREE OF $core_clock (level 1 is driven by the port, fanout is the mean of the level)"
say [format "%5s %6s %8s %8s  %s" level cells fanout largest masters]
set levels [lsort -integer -unique [lmap cell [dict values $core_cells] {lindex $cell 0}]]
foreach level $levels {
    set masters {}
    set fanouts {}
    dict for {name cell} $core_cells {
        lassign $cell cell_level master kind fanout area
        if {$cell_level == $level} {
            lappend masters $master
            lappend fanouts $fanout
        }
    }
    say [format "%5d %6d %8.1f %8d  %s" $level [llength $masters] \
        [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] [tcl::mathfunc::max {*}$fanouts] [count_by $masters]]
}

set buffers [masters_of $core_cells buffer]
set inverters [masters_of $core_cells inverter]
set gates [masters_of $core_cells gate]
set total "total: buffers [llength $buffers] ([count_by $buffers])"
if {$inverters ne {}} {
    append total ", inverters [llength $inverters] ([count_by $inverters])"
} else {
    append total ", no inverters"
}
if {$gates ne {}} {
    append total ", clock gates [llength $gates] ([count_by $gates])"
} else {
    append total ", no clock gates"
}
say [format "%s, clock cell area %.1f um2" $total [cell_area $core_cells]]

set register_pins {}
set gated_pins {}
set free_pins {}
set sram_pins {}
dict for {pin_name sink} $core_sinks {
    lassign $sink kind gated
    if {$kind eq "sram"} {
        lappend sram_pins $pin_name
    } else {
        lappend register_pins $pin_name
        lappend [expr {$gated ? "gated_pins" : "free_pins"}] $pin_name
    }
}
if {$register_pins eq {} || $sram_pins eq {}} {
    error "clock report: $core_clock reaches [llength $register_pins] registers and [llength $sram_pins] SRAM clock pins"
}
say [format "sinks: %d registers (%d behind a clock gate, %d free), %d SRAM clock pins" \
    [llength $register_pins] [llength $gated_pins] [llength $free_pins] [llength $sram_pins]]

# The timer must see the same registers on the clock.
set timed_pins [all_registers -clock $core_clock -edge_triggered -clock_pins]
if {[llength $timed_pins] != [llength $register_pins] + [llength $sram_pins]} {
    error "clock report: the timer clocks [llength $timed_pins] pins on $core_clock, the tree reaches [expr {[llength $register_pins] + [llength $sram_pins]}]"
}

set apb_masters [lmap cell [dict values $apb_cells] {lindex $cell 1}]
set apb_levels [lsort -integer -unique [lmap cell [dict values $apb_cells] {lindex $cell 0}]]
set apb_gates [llength [masters_of $apb_cells gate]]
say [format "%s: %d clock cells on %d levels (%s), %s, area %.1f um2, %d registers" \
    $apb_clock [llength $apb_masters] [llength $apb_levels] [count_by $apb_masters] \
    [expr {$apb_gates ? "$apb_gates clock gates" : "no clock gates"}] [cell_area $apb_cells] [dict size $apb_sinks]]

# INSERTION DELAY
# Mean of the early and late arrival of the rising clk edge, in ps, as the
# layout flow measures it.
proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        error "clock report: timing finds no pin $pin_name"
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($::core_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock report: no rising $::core_clock edge reaches $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {arrivals} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

set arrival_of [dict create]
foreach pin_name [concat $register_pins $sram_pins] {
    dict set arrival_of $pin_name [clock_arrival $pin_name]
}

say ""
say "INSERTION DELAY OF $core_clock AT $corner (ps, rising edge, mean of early and late arrival)"
say [format "%-20s %6s %8s %8s %8s %8s" pins count min mean max spread]
foreach {label pins} [list registers $register_pins "behind a clock gate" $gated_pins "free registers" $free_pins] {
    if {$pins eq {}} {
        say [format "%-20s %6d" $label 0]
        continue
    }
    say [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" $label {*}[spread [lmap pin $pins {dict get $arrival_of $pin}]]]
}
set register_mean [lindex [spread [lmap pin $register_pins {dict get $arrival_of $pin}]] 2]
set leads [lmap pin $sram_pins {expr {$register_mean - [dict get $arrival_of $pin]}}]
say [format "SRAM clock pins: %d, ahead of the register mean by %.1f to %.1f ps" \
    [llength $sram_pins] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# HOLD ENDS BY CLASS
# The classes of the layout flow's hold report.
source flow/hold_classes.tcl

set scan_classes {scan_inside_group scan_across_groups scan_port}
set hold_classes [concat $scan_classes functional sram_input output_port]
set path_count 20000

# Hold ends with their slack, worst first, from an end report.
proc hold_ends {text} {
    set ends {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> name cell slack]} {
            lappend ends [list $slack $name [expr {$cell eq "output"}]]
        }
    }
    return [lsort -real -index 0 $ends]
}

proc missing_classes {found classes} {
    set missing {}
    foreach class $classes {
        if {![dict exists $found $class]} {
            lappend missing $class
        }
    }
    return $missing
}

# The worst end of each class that found lacks. Scan inputs take the longest
# to classify, so they are skipped once every scan class has its end.
proc worst_by_class {ends found} {
    foreach end $ends {
        lassign $end slack name is_output
        set missing [missing_classes $found $::hold_classes]
        if {$missing eq {}} {
            break
        }
        if {$is_output} {
            set class output_port
        } elseif {[string match */SI $name] && [missing_classes $found $::scan_classes] eq {}} {
            continue
        } else {
            set class [hold_class $name]
        }
        if {$class in $missing} {
            dict set found $class [list $slack $name]
        }
    }
    return $found
}

with_output_to_variable text [list report_checks -path_delay min -group_path_count $path_count \
    -endpoint_path_count 1 -format end -sort_by_slack]
set ends [hold_ends $text]
if {$ends eq {}} {
    error "clock report: the hold end report lists no end"
}
set worst [worst_by_class $ends [dict create]]

# A class that has no end among the worst of each path group is looked for
# among the pins that can belong to it.
set candidates {}
foreach class $hold_classes {
    if {[dict exists $worst $class]} {
        continue
    }
    switch $class {
        sram_input {
            set srams [get_cells -filter "ref_name == $sram_master" *]
            lappend candidates {*}[get_pins -of_objects $srams -filter "direction == input && name != clk"]
        }
        functional {
            lappend candidates {*}[all_registers -data_pins]
        }
        output_port {
            lappend candidates {*}[all_outputs]
        }
        default {
            lappend candidates {*}[get_pins */SI]
        }
    }
}
if {$candidates ne {}} {
    with_output_to_variable text [list report_checks -path_delay min -to [lsort -unique $candidates] \
        -group_path_count $path_count -endpoint_path_count 1 -format end -sort_by_slack]
    set worst [worst_by_class [hold_ends $text] $worst]
}
foreach class $hold_classes {
    if {![dict exists $worst $class]} {
        error "clock report: no hold end of class $class"
    }
}

# Launch and capture clock paths of the worst hold path to an end, from the
# expanded report: the clock cells of each, the clock pin it ends at and the
# arrival there, and the pessimism credit.
proc clock_paths {name is_output} {
    set end [expr {$is_output ? [get_ports $name] : [get_pins $name]}]
    with_output_to_variable text [list report_checks -path_delay min -to $end -format full_clock_expanded -digits 2]
    set section -1
    set in_clock 0
    foreach line [split $text "\n"] {
        regexp {^Startpoint: (\S+)} $line -> start
        if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+clock (\S+) \(rise edge\)\s*$} $line -> clock]} {
            incr section
            set in_clock 1
            set cells($section) {}
            continue
        }
        if {$in_clock && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] (\S+) \((\S+)\)\s*$} $line -> time pin cell]} {
            if {$cell in {in out}} {
                continue
            }
            set inst [string range $pin 0 [string last / $pin]-1]
            if {![dict exists $::clock_cells $inst]} {
                set clock_pin($section) $pin
                set arrival($section) $time
                set in_clock 0
            } elseif {[lindex $cells($section) end] ne $inst} {
                lappend cells($section) $inst
            }
            continue
        }
        regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr
        regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    }
    if {$section != 1 || ![info exists clock_pin(0)] || ![info exists clock_pin(1)]
            || ![info exists crpr] || ![info exists slack] || ![info exists start]} {
        error "clock report: the hold path to $name shows no launch and capture clock path"
    }
    return [dict create start $start clock $clock slack $slack crpr $crpr \
        launch [list $cells(0) $clock_pin(0) $arrival(0)] capture [list $cells(1) $clock_pin(1) $arrival(1)]]
}

say ""
say "WORST HOLD END BY CLASS AT $corner (ps, from the worst $path_count ends of each path group, else from the pins of the class)"
foreach class $hold_classes {
    lassign [dict get $worst $class] slack name
    set parts [clock_paths $name [expr {$class eq "output_port"}]]
    lassign [dict get $parts launch] launch_cells launch_pin launch_arrival
    lassign [dict get $parts capture] capture_cells capture_pin capture_arrival
    set shared 0
    while {$shared < [llength $launch_cells] && $shared < [llength $capture_cells]
            && [lindex $launch_cells $shared] eq [lindex $capture_cells $shared]} {
        incr shared
    }
    set branch [expr {$shared > 0 ? [lindex $launch_cells $shared-1] : "the clock port"}]
    set clock [dict get $parts clock]
    set crpr [dict get $parts crpr]
    set skew [expr {$capture_arrival - $launch_arrival}]

    say [format "%s: slack %.2f at %s, from %s" $class [dict get $parts slack] $name [dict get $parts start]]
    if {$class eq "scan_port"} {
        say "  the launch clock path is that of the input delay's reference pin"
    } elseif {$class eq "output_port"} {
        say "  the capture clock path is that of the output delay's reference pin"
    }
    say [format "  launch  %s > %s at %.2f" [join [list $clock {*}$launch_cells] " > "] $launch_pin $launch_arrival]
    say [format "  capture %s > %s at %.2f" [join [list $clock {*}$capture_cells] " > "] $capture_pin $capture_arrival]
    say [format "  branch point %s, clock cells shared %d, past it on the launch side %d, on the capture side %d" \
        $branch $shared [expr {[llength $launch_cells] - $shared}] [expr {[llength $capture_cells] - $shared}]]
    say [format "  skew %.2f (capture minus launch, derated), pessimism credit %.2f, skew after the credit %.2f" \
        $skew [expr {0.0 - $crpr}] [expr {$skew + $crpr}]]
}

# CLOCK POWER
# The tool's default activities: inputs toggle at its default rate and the
# clocks every cycle, so the clock group is a fair figure for the tree while
# the total is not the workload's.
with_output_to_variable text [list report_power -digits 4]
set power [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(Clock|Total)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $line -> group internal switching leakage total]} {
        dict set power $group [list $internal $switching $leakage $total]
    }
}
if {![dict exists $power Clock] || ![dict exists $power Total]} {
    error "clock report: report_power gives no clock group or total"
}
say ""
say "POWER AT $corner (mW, the tool's default activities with $scan_enable_port toggling like any input; workload power is the sign-off's)"
say [format "%-8s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Clock Total} {
    say [format "%-8s %10.3f %10.3f %10.3f %10.3f" [string tolower $group] {*}[lmap watts [dict get $power $group] {expr {$watts * 1e3}}]]
}
say [format "the clock group takes %.1f%% of the total" \
    [expr {100.0 * [lindex [dict get $power Clock] 3] / [lindex [dict get $power Total] 3]}]]

if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $report_lines "\n"]
    close $channel
}
