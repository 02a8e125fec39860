# HOLD ENDS BY CLASS
# Ends that miss hold before its repair, by class. The worst end of each
# class is taken apart: the clock skew as derated, the share of it that the
# derates make on the uncommon clock path, the uncertainty and the cell's own
# hold time.

source flow/hold_classes.tcl

proc hold_parts {pin_name} {
    set end [get_ports -quiet $pin_name]
    if {$end eq {}} {
        set end [get_pins $pin_name]
    }
    with_output_to_variable text {report_checks -path_delay min -to $end -format full_clock_expanded -digits 2}
    set clock_pins {}
    set parts [dict create uncertainty 0.0 crpr 0.0 hold_time 0.0 slack 0.0 corner ?]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) \^ \S+/CLK \(} $line -> time]} {
            lappend clock_pins $time
        }
        regexp {^Corner: (\S+)} $line -> corner
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> value]} {
            dict set parts uncertainty $value
        }
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set parts crpr $value
        }
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library hold time} $line -> value]} {
            dict set parts hold_time $value
        }
        if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
            dict set parts slack $value
        }
    }
    if {[llength $clock_pins] < 2} {
        return {}
    }
    lassign $clock_pins launch capture
    set skew [expr {$capture + [dict get $parts crpr] - $launch}]
    set nominal [expr {$capture / $::clock_late_derate - $launch / $::clock_early_derate}]
    dict set parts corner $corner
    dict set parts launch $launch
    dict set parts capture $capture
    dict set parts skew $skew
    dict set parts derate [expr {$skew - $nominal}]
    return $parts
}

set clock_early_derate 0.95
set clock_late_derate 1.05
set hold_ends [dict create]
with_output_to_variable text {report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> pin_name slack]} {
        dict lappend hold_ends [hold_class $pin_name] [list $slack $pin_name]
    }
}
foreach class {scan_inside_group scan_across_groups scan_port functional sram_input output_port} {
    if {![dict exists $hold_ends $class]} {
        puts "hold class $class: 0 ends"
        continue
    }
    set ends [lsort -real -index 0 [dict get $hold_ends $class]]
    lassign [lindex $ends 0] worst pin_name
    set line [format "hold class %s: %d ends, worst %.1f ps at %s" $class [llength $ends] $worst $pin_name]
    set parts [hold_parts $pin_name]
    if {$parts ne {}} {
        append line [format " (%s: launch %.1f, capture %.1f, skew %.1f of which derates %.1f, uncertainty %.1f, hold time %.1f)" \
            [dict get $parts corner] [dict get $parts launch] [dict get $parts capture] [dict get $parts skew] \
            [dict get $parts derate] [dict get $parts uncertainty] [dict get $parts hold_time]]
    }
    puts $line
}
