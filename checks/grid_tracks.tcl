source flow/settings.tcl

foreach variable {DEF M6_LIMIT M7_LIMIT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "grid_tracks: $variable is not set"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# SUPPLY WIRES
set wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend wires [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[dict size $wires] == 0} {
    error "grid_tracks: no supply wires in $::env(DEF)"
}

# TRACK SHARE
# A track is taken where a wire of minimum width on it would stand closer to
# a supply wire than the spacing that the wide wire needs. The share counts
# every track taken anywhere over the core, and the length share tells how
# much of their length that is.
proc track_share {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "grid_tracks: no tracks on $layer_name"
    }
    set min_width [$layer getWidth]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set across {0 2}
        set along {1 3}
        set low [$::core xMin]
        set high [$::core xMax]
        set start [$::core yMin]
        set end [$::core yMax]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set across {1 3}
        set along {0 2}
        set low [$::core yMin]
        set high [$::core yMax]
        set start [$::core xMin]
        set end [$::core xMax]
    }
    set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    set last [expr {min($count - 1, ($high - $origin) / $step)}]
    set tracks [expr {$last - $first + 1}]
    if {$tracks <= 0} {
        error "grid_tracks: no $layer_name track over the core"
    }

    set stretches [dict create]
    set widest 0
    if {[dict exists $::wires $layer_name]} {
        foreach box [dict get $::wires $layer_name] {
            set width [expr {[lindex $box [lindex $across 1]] - [lindex $box [lindex $across 0]]}]
            set length [expr {[lindex $box [lindex $along 1]] - [lindex $box [lindex $along 0]]}]
            set widest [expr {max($widest, $width)}]
            set reach [expr {[$layer getSpacing $width $length] + $min_width / 2}]
            set from [expr {max($start, [lindex $box [lindex $along 0]])}]
            set to [expr {min($end, [lindex $box [lindex $along 1]])}]
            if {$to <= $from} {
                continue
            }
            set edge_low [expr {[lindex $box [lindex $across 0]] - $reach}]
            set edge_high [expr {[lindex $box [lindex $across 1]] + $reach}]
            set k_low [expr {max($first, ($edge_low - $origin) / $step + 1)}]
            set k_high [expr {min($last, ($edge_high - $origin + $step - 1) / $step - 1)}]
            for {set k $k_low} {$k <= $k_high} {incr k} {
                dict lappend stretches $k [list $from $to]
            }
        }
    }

    set taken 0
    set touched 0
    dict for {k spans} $stretches {
        set cursor $start
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            set from [expr {max($from, $cursor)}]
            if {$to > $from} {
                incr taken [expr {$to - $from}]
                set cursor $to
            }
        }
        incr touched
    }
    set share [expr {double($touched) / $tracks}]
    set length_share [expr {double($taken) / ($tracks * double($end - $start))}]
    return [list $share $length_share $tracks $touched [um $step] [um $widest]]
}

set failed {}
set figures {}
foreach {layer_name limit} [list M6 $::env(M6_LIMIT) M7 $::env(M7_LIMIT)] {
    lassign [track_share $layer_name] share length_share tracks touched pitch widest
    puts [format "grid_tracks: %s %d of %d tracks over the core taken by supply wires, %.1f%% (limit %.0f%%), %.1f%% of their length, pitch %.3f um, widest wire %.3f um" \
        $layer_name $touched $tracks [expr {100 * $share}] [expr {100 * $limit}] [expr {100 * $length_share}] $pitch $widest]
    lappend figures [format "%s %.1f%% (limit %.0f%%)" $layer_name [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} {
        lappend failed $layer_name
    }
}

set verdict [expr {$failed eq {} ? "PASS" : "FAIL"}]
puts "CHECK grid_tracks $verdict [join $figures {, }]"
exit [expr {$failed ne {}}]
