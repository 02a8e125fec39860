source flow/settings.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $pnr_dir/1_floorplan.odb

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays under wide straps break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM GRID
# The SRAM supply pins are M4 bars, which the core's M5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -dont_add_pins

# KEEP-OUT
set keepout [list [dbu [expr {[um [[$block getDieArea] xMax]] - $keepout_size}]] \
    [dbu [expr {[um [[$block getDieArea] yMax]] - $keepout_size}]] \
    [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
set intruders 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1] && $layer in $keepout_blocked_layers} {
                incr intruders
            }
        }
    }
}
if {$intruders > 0} {
    error "grid: $intruders shapes below M6 in the keep-out"
}

# STRAPS
set straps [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6 M7}} {
                dict lappend straps $layer [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# TRACK SHARES
# A track counts as taken where a minimum wire on it would stand closer to a
# strap than the wide-wire spacing.
set core [$block getCoreArea]
foreach layer {M5 M6 M7} {
    set key [string tolower $layer]
    set layer_object [$tech findLayer $layer]
    set pitch [um [$layer_object getPitch]]
    set min_width [um [$layer_object getWidth]]
    set width [set ${key}_strap_width]
    set spacing [um [$layer_object getSpacing [dbu $width] 0]]
    set pair [expr {2 * $width + [set ${key}_strap_spacing] + 2 * $spacing + $min_width}]
    set estimate [expr {$pair / [set ${key}_strap_pitch]}]

    set grid [$block findTrackGrid $layer_object]
    if {[$layer_object getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set low [$core xMin]
        set high [$core xMax]
        set index {1 3}
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set low [$core yMin]
        set high [$core yMax]
        set index {2 4}
    }
    set reach [dbu [expr {$spacing + $min_width / 2}]]
    set spans {}
    foreach strap [dict get $straps $layer] {
        lappend spans [list [expr {[lindex $strap [lindex $index 0]] - $reach}] [expr {[lindex $strap [lindex $index 1]] + $reach}]]
    }
    set spans [lsort -integer -index 0 $spans]
    set tracks 0
    set taken 0
    set cursor 0
    for {set k [expr {max(0, ($low - $origin + $step - 1) / $step)}]} {$origin + $k * $step <= $high} {incr k} {
        set coordinate [expr {$origin + $k * $step}]
        incr tracks
        while {$cursor < [llength $spans] && [lindex $spans $cursor 1] <= $coordinate} {
            incr cursor
        }
        if {$cursor < [llength $spans] && [lindex $spans $cursor 0] < $coordinate} {
            incr taken
        }
    }
    set limit [expr {[info exists ${key}_track_limit] ? [format " (limit %.0f%%)" [expr {100 * [set ${key}_track_limit]}]] : ""}]
    puts [format "grid: %s straps %.3f um, pair pitch %.2f um over a %.3f um track pitch: %.1f%% of tracks by width and spacing, %.1f%% measured (%d of %d)%s" \
        $layer $width [set ${key}_strap_pitch] $pitch [expr {100 * $estimate}] [expr {100.0 * $taken / $tracks}] $taken $tracks $limit]
    if {[info exists ${key}_track_limit] && $taken > [set ${key}_track_limit] * $tracks} {
        error "grid: $layer straps take more than [set ${key}_track_limit] of the tracks"
    }
}

# PINS CLEAR OF STRAPS
set crossings 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set key [string tolower $layer]
            if {![dict exists $straps $layer]} {
                continue
            }
            set gap [dbu [um [[$box getTechLayer] getSpacing [dbu [set ${key}_strap_width]] 0]]]
            foreach strap [dict get $straps $layer] {
                lassign $strap net x1 y1 x2 y2
                if {[$box xMax] + $gap > $x1 && [$box xMin] - $gap < $x2 && [$box yMax] + $gap > $y1 && [$box yMin] - $gap < $y2} {
                    incr crossings
                    puts "grid: pin [$bterm getName] too close to a $net strap on $layer"
                }
            }
        }
    }
}
if {$crossings > 0} {
    error "grid: $crossings pins stand too close to straps"
}

# FEED POINTS
# Block pins on the M7 straps, no more than the feed spacing apart, are where
# the top feeds the block. Columns snap to the nearest strap of their net, so
# a column is added until the snapped spacing still holds.
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set rows [expr {int(ceil([um [$die dy]] / $feed_spacing))}]
set row_y {}
for {set row 0} {$row < $rows} {incr row} {
    lappend row_y [expr {round([$die yMin] + ($row + 0.5) * [$die dy] / $rows)}]
}
foreach net_name {VDD VSS} {
    set columns [expr {int(ceil([um [$die dx]] / $feed_spacing))}]
    while 1 {
        set column_x {}
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$die xMin] + ($column + 0.5) * [$die dx] / $columns}]
            set best {}
            foreach strap [dict get $straps M7] {
                lassign $strap strap_net x1 y1 x2 y2
                if {$strap_net ne $net_name || $y1 > [lindex $row_y 0] - [dbu $feed_length] || $y2 < [lindex $row_y end] + [dbu $feed_length]} {
                    continue
                }
                if {$best eq {} || abs(($x1 + $x2) / 2 - $x) < abs(([lindex $best 0] + [lindex $best 1]) / 2 - $x)} {
                    set best [list $x1 $x2]
                }
            }
            if {$best eq {}} {
                error "grid: no $net_name strap on M7 near x [um $x]"
            }
            lappend column_x $best
        }
        set widest 0
        for {set column 1} {$column < $columns} {incr column} {
            set step [expr {[lindex $column_x $column 0] - [lindex $column_x [expr {$column - 1}] 0]}]
            set widest [expr {max($widest, $step)}]
        }
        if {[um $widest] <= $feed_spacing} {
            break
        }
        incr columns
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach span $column_x {
        foreach y $row_y {
            set y1 [expr {$y - [dbu $feed_length] / 2}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m7 [lindex $span 0] $y1 [lindex $span 1] [expr {$y1 + [dbu $feed_length]}]
            $bpin setPlacementStatus FIRM
        }
    }
    puts [format "grid: %s fed at %d points on M7 (%d columns, %d rows), at most %.1f um apart across and %.1f um along the straps" \
        $net_name [expr {$columns * $rows}] $columns $rows [um $widest] [um [expr {[lindex $row_y 1] - [lindex $row_y 0]}]]]
}

# SAVE
write_db $pnr_dir/2_pdn.odb
write_def $pnr_dir/2_pdn.def
