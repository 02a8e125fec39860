# Reads the SDC. Each pattern of every object query in it is asked on its own,
# so that a name that matches nothing fails the step. A query with -quiet may
# come back empty.
set empty_queries {}
proc checked_query {command args} {
    if {"-quiet" in $args} {
        return [uplevel 1 [list sdc_$command {*}$args]]
    }
    set options {}
    set patterns {}
    set whole 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -hsc}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {$word eq "-of_objects"} {
            lappend options $word [lindex $args [incr i]]
            set whole 1
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    set result [uplevel 1 [list sdc_$command {*}$args]]
    if {$whole || $patterns eq {}} {
        if {[llength $result] == 0} {
            lappend ::empty_queries "$command $args"
        }
        return $result
    }
    foreach pattern $patterns {
        if {[llength [uplevel 1 [list sdc_$command {*}$options $pattern]]] == 0} {
            lappend ::empty_queries "$command $pattern"
        }
    }
    return $result
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $sdc_queries {
    rename $command sdc_$command
    proc $command {args} "uplevel 1 \[list checked_query $command {*}\$args\]"
}
read_sdc $::env(SDC)
foreach command $sdc_queries {
    rename $command {}
    rename sdc_$command $command
}
if {$empty_queries ne {}} {
    error "constraints: [llength $empty_queries] queries match nothing: [lrange $empty_queries 0 4]"
}
