foreach variable {DEF SLVT_LIMIT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "vt: $variable is not set"
    }
}
set limit $::env(SLVT_LIMIT)

# COMPONENTS
# Taps, fillers and decaps have no logic and are left out, as are the SRAMs.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set other {}
set in_components 0
set channel [open $::env(DEF) r]
while {[gets $channel line] >= 0} {
    if {!$in_components} {
        set in_components [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line match master]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master match flavour]} {
        dict incr counts $flavour
    } else {
        lappend other $master
    }
}
close $channel
if {!$in_components} {
    error "vt: no COMPONENTS section in $::env(DEF)"
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
    error "vt: no standard cell in $::env(DEF)"
}
foreach flavour {L R SL} {
    puts [format "vt: %-2s %6d cells, %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts "vt: left out: $physical taps and fillers, [llength $other] others ([join [lsort -unique $other] {, }])"

set share [expr {double([dict get $counts SL]) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK vt %s SLVT %.1f%% of %d cells (limit %.0f%%)" $verdict [expr {100 * $share}] $cells [expr {100 * $limit}]]
exit [expr {$verdict ne "PASS"}]
