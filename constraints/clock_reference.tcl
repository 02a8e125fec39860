# PORT BUDGET REFERENCE
# Port budgets count from the register nearest the clock's mean arrival. That
# register must sit on a branch without a clock gate, because a port that
# reaches a gate's enable would then gate the clock ahead of the reference pin,
# and the timer's port searches would follow that loop through the gate.

proc behind_clock_gate {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            return 0
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return 1
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return 1
        }
        set pin [lindex $inputs 0]
    }
    return 1
}

# Latency of every rising-edge register at every corner, as {pin {corner ps}},
# from whichever form of the arrival helper this tool has loaded.
proc register_latencies {clock} {
    if {[info commands ::clock_arrival::measure] ne ""} {
        lassign [::clock_arrival::measure $clock] name pins means
        return $pins
    }
    set pins {}
    dict for {corner found} [::clock_arrival::sinks $clock] {
        dict for {pin latency} $found {
            dict set pins $pin $corner $latency
        }
    }
    return $pins
}

proc at_ungated_mean_arrival {clock} {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
        return $words
    }
    set pins [register_latencies $clock]
    set sums {}
    dict for {pin corners} $pins {
        dict for {corner latency} $corners {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $latency}]
        }
    }
    set ranked {}
    dict for {pin corners} $pins {
        set off 0.0
        dict for {corner latency} $corners {
            set mean [expr {[dict get $sums $corner] / [dict size $pins]}]
            set off [expr {max($off, abs($latency - $mean))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
        set pin [lindex $entry 2]
        if {![behind_clock_gate $pin]} {
            return [list -clock [lindex $words 1] -reference_pin $pin]
        }
    }
    error "at_ungated_mean_arrival: every register of $clock is behind a clock gate"
}
