source flow/settings.tcl

foreach variable {DEF SPACING_LIMIT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "feeds: $variable is not set"
    }
}
set limit $::env(SPACING_LIMIT)
set feed_layer $max_routing_layer

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# FEED POINTS
# Sign-off feeds a supply net at the sources that its configuration lists,
# and otherwise at the net's block pins on their highest layer. The grid
# places those pins on the top straps.
set sources [dict create]
if {[info exists ::env(SIGNOFF_CONFIG)] && $::env(SIGNOFF_CONFIG) ne ""} {
    set channel [open $::env(SIGNOFF_CONFIG) r]
    set section {}
    while {[gets $channel line] >= 0} {
        regexp {^\s*\[([^\]]+)\]} $line match section
        if {$section eq "power" && [regexp {^\s*sources\.(\w+)\s*=\s*(\[.*\])} $line match net_name list]} {
            foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $list] {
                dict lappend sources $net_name [list $layer $x $y]
            }
        }
    }
    close $channel
}

set points [dict create]
foreach net_name {VDD VSS} {
    if {[dict exists $sources $net_name]} {
        foreach source [dict get $sources $net_name] {
            lassign $source layer x y
            if {$layer ne $feed_layer} {
                error "feeds: a $net_name source lies on $layer, not $feed_layer"
            }
            dict lappend points $net_name [list $x $y]
        }
        puts "feeds: $net_name from [llength [dict get $sources $net_name]] sources of $::env(SIGNOFF_CONFIG)"
        continue
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "feeds: $net_name has neither sources nor block pins"
    }
    set other_layers 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $feed_layer} {
                dict lappend points $net_name [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            } else {
                incr other_layers
            }
        }
    }
    if {![dict exists $points $net_name]} {
        error "feeds: $net_name has no block pin on $feed_layer"
    }
    puts "feeds: $net_name from [llength [dict get $points $net_name]] block pins on $feed_layer, $other_layers on other layers left out"
}

# COVERAGE
# Points no more than the limit apart leave no spot of the core farther than
# half the limit from a point in x or in y. The core is sampled on a grid,
# and half a step is added to the worst distance found. Points that share an
# x coordinate are taken together: for each sampled y only the nearest of
# them counts.
set step 0.5
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set failed {}
set figures {}
foreach net_name {VDD VSS} {
    set net_points [dict get $points $net_name]
    set by_column [dict create]
    foreach point $net_points {
        dict lappend by_column [lindex $point 0] [lindex $point 1]
    }
    set column_x [dict keys $by_column]
    set worst 0.0
    set worst_spot {}
    for {set y $core_y1} {$y <= $core_y2 + 1e-9} {set y [expr {$y + $step}]} {
        set floors {}
        foreach x_point $column_x {
            set floor inf
            foreach y_point [dict get $by_column $x_point] {
                set floor [expr {min($floor, abs($y - $y_point))}]
            }
            lappend floors $floor
        }
        for {set x $core_x1} {$x <= $core_x2 + 1e-9} {set x [expr {$x + $step}]} {
            set nearest inf
            foreach x_point $column_x floor $floors {
                set distance [expr {max(abs($x - $x_point), $floor)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_spot [list $x $y]
            }
        }
    }
    set spacing [expr {2 * ($worst + $step / 2)}]

    set columns [lsort -real -unique [lmap point $net_points {format %.3f [lindex $point 0]}]]
    set rows [lsort -real -unique [lmap point $net_points {format %.3f [lindex $point 1]}]]
    set widest_column 0.0
    for {set k 1} {$k < [llength $columns]} {incr k} {
        set widest_column [expr {max($widest_column, [lindex $columns $k] - [lindex $columns [expr {$k - 1}]])}]
    }
    set widest_row 0.0
    for {set k 1} {$k < [llength $rows]} {incr k} {
        set widest_row [expr {max($widest_row, [lindex $rows $k] - [lindex $rows [expr {$k - 1}]])}]
    }
    puts [format "feeds: %s %d points in %d columns and %d rows, %.1f um apart at most across and %.1f um along" \
        $net_name [llength $net_points] [llength $columns] [llength $rows] $widest_column $widest_row]
    puts [format "feeds: %s farthest spot of the core (%.1f, %.1f) um, %.1f um from a point in x and y, a spacing of %.1f um" \
        $net_name {*}$worst_spot $worst $spacing]
    lappend figures [format "%s %.1f um" $net_name $spacing]
    if {$spacing > $limit} {
        lappend failed $net_name
    }
}

set verdict [expr {$failed eq {} ? "PASS" : "FAIL"}]
puts [format "CHECK feeds %s feed points cover the core at a spacing of %s (limit %.0f um)" $verdict [join $figures {, }] $limit]
exit [expr {$failed ne {}}]
