source flow/settings.tcl

foreach variable {BAND_CUT_DB BAND_CUT_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "band cut: $variable is not set"
    }
}
set database $::env(BAND_CUT_DB)
if {![file readable $database]} {
    error "band cut: cannot read $database"
}
read_db $database
set tech [ord::get_db_tech]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "band cut: $database holds no design"
}
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

file mkdir [file dirname $::env(BAND_CUT_REPORT)]
set report [open $::env(BAND_CUT_REPORT) w]

proc say {line} {
    puts $line
    puts $::report $line
}

# HORIZONTAL LAYERS
set low_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
            && [$layer getRoutingLevel] >= $low_level && [$layer getRoutingLevel] <= $high_level} {
        lappend layers [$layer getName]
    }
}
# The second share leaves out the lowest layer, whose tracks the cell pins
# crowd, so that it compares with the rows' table on M4 and M6.
set upper_layers [lrange $layers 1 end]

# SRAM ROWS AND CUTS
# The cuts are those of the placement's table: every SRAM centre and every
# gap between neighbouring SRAMs of a row.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $rows] == 0} {
    error "band cut: no $sram_master in $database"
}
if {[info exists sram_rows] && [dict size $rows] != $sram_rows} {
    error "band cut: [dict size $rows] rows of $sram_master in $database, the settings give $sram_rows"
}

set row_list {}
foreach row_key [lsort -integer [dict keys $rows]] {
    set srams [lsort -integer -index 0 [dict get $rows $row_key]]
    set cuts {}
    foreach box $srams {
        lappend cuts [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
    for {set i 0} {$i < [llength $srams] - 1} {incr i} {
        set gap_low [lindex $srams $i 2]
        set gap_high [lindex $srams [expr {$i + 1}] 0]
        if {$gap_high > $gap_low} {
            lappend cuts [expr {($gap_low + $gap_high) / 2}]
        }
    }
    lappend row_list [list [lindex $srams 0 1] [lindex $srams 0 3] [lsort -integer $cuts]]
}

# BANDS
# The return bands run from the core edge to the nearest row, and a band
# between two rows takes the cuts of both.
set core [$block getCoreArea]
set bands {}
if {[lindex $row_list 0 0] > [$core yMin]} {
    lappend bands [list south [$core yMin] [lindex $row_list 0 0] [lindex $row_list 0 2]]
}
for {set i 0} {$i < [llength $row_list] - 1} {incr i} {
    set below [lindex $row_list $i]
    set above [lindex $row_list [expr {$i + 1}]]
    set name [expr {[llength $row_list] == 2 ? "middle" : "middle [expr {$i + 1}]"}]
    lappend bands [list $name [lindex $below 1] [lindex $above 0] \
        [lsort -integer -unique [concat [lindex $below 2] [lindex $above 2]]]]
}
if {[lindex $row_list end 1] < [$core yMax]} {
    lappend bands [list north [lindex $row_list end 1] [$core yMax] [lindex $row_list end 2]]
}

# BLOCKAGES
# Supply shapes and routing obstructions take the tracks that a minimum wire
# could not use beside them.
set blockers [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
                dict lappend blockers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
        dict lappend blockers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# CROSSINGS
set crossing [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        incr guides
        set box [$guide getBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach band $bands {
            lassign $band name low high cuts
            if {$middle <= $low || $middle >= $high} {
                continue
            }
            foreach cut $cuts {
                if {[$box xMin] < $cut && [$box xMax] > $cut} {
                    dict set crossing $name $cut $layer [$net getName] 1
                }
            }
        }
    }
}
if {$guides == 0} {
    error "band cut: no global route guides on [join $layers {, }] in $database"
}

# OVERFLOW BY BAND
# The router's report lists the gcell edges above the adjusted capacity. Each
# is given to the band that holds its centre.
set overflow [dict create]
set congestion_read [expr {[info exists ::env(BAND_CUT_CONGESTION)] && [file exists $::env(BAND_CUT_CONGESTION)]}]
if {$congestion_read} {
    foreach band $bands {
        dict set overflow "[lindex $band 0] edges" 0
        dict set overflow "[lindex $band 0] tracks" 0
    }
    set channel [open $::env(BAND_CUT_CONGESTION) r]
    set text [read $channel]
    close $channel
    foreach {match excess y1 y2} [regexp -all -inline \
            {congestion:(\d+)\s+bbox = \([-0-9.]+, ([-0-9.]+)\) - \([-0-9.]+, ([-0-9.]+)\)} $text] {
        set middle [expr {($y1 + $y2) / 2 * $dbu}]
        foreach band $bands {
            lassign $band name low high
            if {$middle > $low && $middle < $high} {
                dict incr overflow "$name edges"
                dict incr overflow "$name tracks" $excess
            }
        }
    }
}

# TABLES
set header [format "%10s" "x um"]
foreach layer $layers {
    append header [format " %9s %9s" "$layer used" "$layer free"]
}
append header [format " %7s %9s" "share" [join $upper_layers +]]

set worst {0.0 {} 0}
set worst_upper {0.0 {} 0}
foreach band $bands {
    lassign $band name low high cuts
    say [format "band cut: %s band, y %.2f to %.2f um (%.2f um), %d cuts" $name [um $low] [um $high] [um [expr {$high - $low}]] [llength $cuts]]
    say $header
    set band_worst {0.0 0}
    foreach cut $cuts {
        set line [format "%10.2f" [um $cut]]
        set used_all 0
        set free_all 0
        set used_upper 0
        set free_upper 0
        foreach layer $layers {
            set layer_object [$tech findLayer $layer]
            set reach [expr {[$layer_object getSpacing [$layer_object getWidth] 0] + [$layer_object getWidth] / 2}]
            set nearby {}
            if {[dict exists $blockers $layer]} {
                foreach box [dict get $blockers $layer] {
                    if {$cut > [lindex $box 0] && $cut < [lindex $box 2]
                            && [lindex $box 3] + $reach > $low && [lindex $box 1] - $reach < $high} {
                        lappend nearby $box
                    }
                }
            }
            set free 0
            foreach y [[$block findTrackGrid $layer_object] getGridY] {
                if {$y <= $low || $y >= $high} {
                    continue
                }
                set blocked 0
                foreach box $nearby {
                    if {$y > [lindex $box 1] - $reach && $y < [lindex $box 3] + $reach} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    incr free
                }
            }
            set used 0
            if {[dict exists $crossing $name $cut $layer]} {
                set used [dict size [dict get $crossing $name $cut $layer]]
            }
            append line [format " %9d %9d" $used $free]
            incr used_all $used
            incr free_all $free
            if {$layer in $upper_layers} {
                incr used_upper $used
                incr free_upper $free
            }
        }
        set share [expr {double($used_all) / max(1, $free_all)}]
        set share_upper [expr {double($used_upper) / max(1, $free_upper)}]
        say [format "%s %6.1f%% %8.1f%%" $line [expr {100 * $share}] [expr {100 * $share_upper}]]
        if {$share > [lindex $band_worst 0]} {
            set band_worst [list $share $cut]
        }
        if {$share > [lindex $worst 0]} {
            set worst [list $share $name $cut]
        }
        if {$share_upper > [lindex $worst_upper 0]} {
            set worst_upper [list $share_upper $name $cut]
        }
    }
    set line [format "band cut: %s band worst %.1f%% at x %.2f um" $name [expr {100 * [lindex $band_worst 0]}] [um [lindex $band_worst 1]]]
    if {$congestion_read} {
        append line [format ", %d gcell edges above the adjusted capacity by %d tracks" \
            [dict get $overflow "$name edges"] [dict get $overflow "$name tracks"]]
    }
    say $line
    say ""
}

set layer_names [join [lrange $layers 0 end-1] {, }]
if {[llength $layers] > 1} {
    append layer_names " and [lindex $layers end]"
}
say [format "band cut: worst cut %.1f%% of its %s tracks (%s band, x %.2f um)" [expr {100 * [lindex $worst 0]}] \
    $layer_names [lindex $worst 1] [um [lindex $worst 2]]]
say [format "band cut: worst cut %.1f%% of its %s tracks alone (%s band, x %.2f um)" [expr {100 * [lindex $worst_upper 0]}] \
    [join $upper_layers { and }] [lindex $worst_upper 1] [um [lindex $worst_upper 2]]]
close $report
