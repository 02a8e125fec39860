set failures 0
set checks 0

proc result {name ok detail} {
    incr ::checks
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        incr ::failures
        puts "FAIL $name: $detail"
    }
}

# A check that cannot run is a failure, so every step is caught.
proc run {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

foreach variable {DEF FLOORPLAN_DEF SETTINGS CHAINS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL inputs: $variable is not set or not readable"
        exit 1
    }
}
source $::env(SETTINGS)

# Settings that only a layout with more SRAM rows or mirrored placement sets
if {![info exists sram_rows]} {
    set sram_rows 1
}
if {![info exists sram_orientations]} {
    set sram_orientations [lrepeat $sram_rows {MY R0 MY R0 MY R0 MY R0}]
}
if {![info exists keepout_pin_layers]} {
    set keepout_pin_layers {M7}
}

# SETTINGS
run settings {
    result routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
        "signals on $min_routing_layer to $max_routing_layer, clocks from $min_clock_layer"
    result top_layer [expr {[lsearch -exact {M2 M3 M4 M5 M6 M7} $min_clock_layer] >= 0}] \
        "clock layers $min_clock_layer to $max_routing_layer"
    result utilization_target [expr {abs($target_utilization - 0.46) < 0.005}] \
        "floorplan sized for [expr {100 * $target_utilization}]%"
    result aspect_target [expr {abs($aspect_ratio - 1.2) < 0.005}] "outline $aspect_ratio times as wide as tall"
    result scan_chain_count [expr {$core_chains == 16}] "$core_chains chains on $core_clock and one on $apb_clock"
}

# TECHNOLOGY
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
run technology {
    set routing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
        }
    }
    set above {}
    foreach name {M8 M9 V7 V8 V9 Pad} {
        if {[$tech findLayer $name] ne "NULL"} {
            lappend above $name
        }
    }
    result technology_layers [expr {[lindex $routing end] eq "M7" && $above eq {}}] \
        "routing layers [join $routing { }][expr {$above eq {} ? {} : ", and above M7: $above"}]"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# FLOORPLAN UTILIZATION
# The floorplan's DEF is read as text, so that the buffers that placement
# adds do not count and one session holds one design.
run floorplan_utilization {
    set channel [open $::env(FLOORPLAN_DEF) r]
    set text [read $channel]
    close $channel
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2]} {
        error "no DIEAREA"
    }
    set core {}
    foreach {line name site x y orient count step} [regexp -all -inline -line {^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) } $text] {
        set box [list $x $y [expr {$x + $count * $step}] $y]
        if {$core eq {}} {
            set core $box
        } else {
            set core [list [expr {min([lindex $core 0], $x)}] [expr {min([lindex $core 1], $y)}] \
                [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], $y)}]]
        }
    }
    if {$core eq {}} {
        error "no rows"
    }
    set row_height [[[[ord::get_db] findMaster $tap_master] getSite] getHeight]
    lset core 3 [expr {[lindex $core 3] + $row_height}]
    set area 0.0
    set unscanned 0
    set missing {}
    foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
        set object [[ord::get_db] findMaster $master]
        if {$object eq "NULL"} {
            lappend missing $master
            continue
        }
        set area [expr {$area + [um [$object getWidth]] * [um [$object getHeight]]}]
        if {[string match $flop_pattern $master]} {
            incr unscanned
        }
    }
    if {$missing ne {}} {
        error "unknown cells [lsort -unique $missing]"
    }
    set core_area [expr {[um [expr {[lindex $core 2] - [lindex $core 0]}]] * [um [expr {[lindex $core 3] - [lindex $core 1]}]]}]
    set utilization [expr {$area / $core_area}]
    result floorplan_utilization [expr {abs($utilization - $target_utilization) < 0.01}] \
        [format "%.1f%% of the core at the floorplan, with taps and macros" [expr {100 * $utilization}]]
    set ratio [expr {double($x2 - $x1) / ($y2 - $y1)}]
    result outline [expr {abs($ratio - $aspect_ratio) < 0.01}] \
        [format "die %.3f x %.3f um, %.3f:1" [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $ratio]
    result scan_flops [expr {$unscanned == 0}] "$unscanned plain flops left at the floorplan"
}

# PLACED DESIGN
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL placed_design: $::env(DEF) could not be read: $message"
    exit 1
}
set block [ord::get_db_block]
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set keepout [list [expr {$die_x2 - round($keepout_size * $dbu)}] [expr {$die_y2 - round($keepout_size * $dbu)}] $die_x2 $die_y2]

run placed_layers {
    set high {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend high [$net getName]
                }
            }
        }
    }
    result placed_layers [expr {$high eq {}}] "no grid or wire above M7 in the placed design"
}

# MACROS
run macros {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
        }
    }
    result sram_count [expr {[llength $srams] == $sram_count}] "[llength $srams] instances of $sram_master"

    # Rows from south to north, each from west to east
    set rows [dict create]
    foreach entry $srams {
        dict lappend rows [lindex $entry 0] [lrange $entry 1 2]
    }
    set row_keys [lsort -integer [dict keys $rows]]
    set row_srams [lmap key $row_keys {lmap pair [lsort -integer -index 0 [dict get $rows $key]] {lindex $pair 1}}]
    set srams [concat {*}$row_srams]

    set orients [lmap row $row_srams {lmap inst $row {$inst getOrient}}]
    set expected [lrange $sram_orientations 0 [expr {[llength $row_srams] - 1}]]
    result sram_orientation [expr {$orients eq $expected && [llength $row_srams] == $sram_rows}] \
        "west to east[expr {$sram_rows > 1 ? ", south to north" : ""}]: [join $orients { / }]"

    set channels {}
    set channels_ok 1
    foreach row $row_srams {
        set boxes [lmap inst $row {box_list [$inst getBBox]}]
        if {[llength $boxes] != $sram_count / $sram_rows} {
            set channels_ok 0
        }
        for {set pair 0} {$pair < [llength $boxes] / 2} {incr pair} {
            lappend channels [um [expr {[lindex $boxes [expr {2 * $pair + 1}] 0] - [lindex $boxes [expr {2 * $pair}] 2]}]]
        }
    }
    if {[llength $channels] != $sram_count / 2} {
        set channels_ok 0
    }
    foreach channel $channels {
        if {$channel < 6.0 || $channel > 10.0} {
            set channels_ok 0
        }
    }
    result sram_channels $channels_ok "channels between pin edges [join [lmap c $channels {format %.2f $c}] /] um"

    # The rows' span is centred in the core. Two rows must not overlap and
    # leave bands south, between and north of them.
    set boxes [lmap inst $srams {box_list [$inst getBBox]}]
    set middle [expr {([lindex $core 1] + [lindex $core 3]) / 2.0}]
    set span_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set span_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set centre [expr {($span_low + $span_high) / 2.0}]
    if {$sram_rows == 1} {
        result sram_row [expr {[llength $row_keys] == 1 && abs($centre - $middle) < 2.2 * $dbu}] \
            [format "one row, centre %.2f um against the core's %.2f um" [um $centre] [um $middle]]
    } else {
        set bands [list [expr {[lindex $row_keys 0] - [lindex $core 1]}]]
        for {set row 1} {$row < [llength $row_keys]} {incr row} {
            set below [tcl::mathfunc::max {*}[lmap inst [lindex $row_srams [expr {$row - 1}]] {[$inst getBBox] yMax}]]
            lappend bands [expr {[lindex $row_keys $row] - $below}]
        }
        lappend bands [expr {[lindex $core 3] - $span_high}]
        set bands_ok [expr {[tcl::mathfunc::min {*}$bands] > 0}]
        result sram_row [expr {[llength $row_keys] == $sram_rows && $bands_ok && abs($centre - $middle) < 2.2 * $dbu}] \
            [format "%d rows, centre %.2f um against the core's %.2f um, bands %s um south to north" [llength $row_keys] \
                [um $centre] [um $middle] [join [lmap band $bands {format %.2f [um $band]}] /]]
    }

    set ends {}
    set ends_ok 1
    foreach row $row_srams {
        set west [um [expr {[[[lindex $row 0] getBBox] xMin] - [lindex $core 0]}]]
        set east [um [expr {[lindex $core 2] - [[[lindex $row end] getBBox] xMax]}]]
        if {$west < 10.0 || $east < 10.0} {
            set ends_ok 0
        }
        lappend ends [format "%.2f/%.2f" $west $east]
    }
    result sram_row_ends $ends_ok \
        [expr {[llength $ends] == 1 ? [format "%.2f um clear west, %.2f um east" {*}[split [lindex $ends 0] /]] : "west/east clear [join $ends {, }] um"}]

    # The hub lies between the middle pairs of every row.
    set hubs {}
    set hub_ok 1
    foreach row $row_srams {
        set half [expr {[llength $row] / 2}]
        if {$half == 0} {
            set hub_ok 0
            continue
        }
        set west_box [box_list [[lindex $row [expr {$half - 1}]] getBBox]]
        set east_box [box_list [[lindex $row $half] getBBox]]
        set hub [um [expr {[lindex $east_box 0] - [lindex $west_box 2]}]]
        set hub_middle [um [expr {([lindex $east_box 0] + [lindex $west_box 2]) / 2.0 - ($die_x1 + $width / 2.0)}]]
        if {!($hub > 20.0 && abs($hub_middle) < 5.0)} {
            set hub_ok 0
        }
        lappend hubs [list $hub $hub_middle]
    }
    result hub $hub_ok [format "hub %s um wide, %s um off the centre" \
        [join [lmap entry $hubs {format %.2f [lindex $entry 0]}] /] [join [lmap entry $hubs {format %.2f [lindex $entry 1]}] /]]

    set legal 1
    foreach inst $srams box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < [lindex $core 0] || $y1 < [lindex $core 1] || $x2 > [lindex $core 2] || $y2 > [lindex $core 3]} {
            set legal 0
        }
        if {($x1 - [lindex $core 0]) % 54 != 0 || $y1 % 2160 != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            set legal 0
        }
    }
    result sram_grid $legal "inside the core, on the site grid, rows and M4 tracks, and fixed"
}

# KEEP-OUT
run keepout {
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_list [$inst getBBox]] $keepout]} {
            lappend inside [$inst getName]
        }
    }
    result keepout_cells [expr {$inside eq {}}] "[llength $inside] cells in the keep-out [lrange $inside 0 2]"

    set hard 0
    foreach blockage [$block getBlockages] {
        set box [box_list [$blockage getBBox]]
        if {![$blockage isSoft] && [lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= [lindex $keepout 1] \
                && [lindex $box 2] >= [lindex $keepout 2] && [lindex $box 3] >= [lindex $keepout 3]} {
            set hard 1
        }
    }
    result keepout_placement $hard "hard placement blockage over the keep-out"

    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        set list [box_list $box]
        if {[lindex $list 0] <= [lindex $keepout 0] && [lindex $list 1] <= [lindex $keepout 1] \
                && [lindex $list 2] >= [lindex $keepout 2] && [lindex $list 3] >= [lindex $keepout 3]} {
            lappend covered $layer
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5} {
        if {$layer ni $covered} {
            lappend missing $layer
        }
    }
    result keepout_routing [expr {$missing eq {}}] "routing blockages on [lsort -unique $covered][expr {$missing eq {} ? {} : ", missing $missing"}]"

    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                if {[[$box getTechLayer] getRoutingLevel] <= 5 && [overlaps [box_list $box] $keepout]} {
                    incr shapes
                }
            }
        }
    }
    result keepout_grid [expr {$shapes == 0}] "$shapes grid shapes on M1 to M5 in the keep-out"
}

# PINS
proc port_side {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_list $box] x1 y1 x2 y2
            set distances [list \
                [list west [expr {$x1 - $::die_x1}]] [list east [expr {$::die_x2 - $x2}]] \
                [list south [expr {$y1 - $::die_y1}]] [list north [expr {$::die_y2 - $y2}]]]
            set nearest [lindex [lsort -integer -index 1 $distances] 0]
            lappend sides [list [lindex $nearest 0] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [[$box getTechLayer] getName] [box_list $box]]
        }
    }
    return $sides
}

run pins {
    set rules {}
    foreach {pattern side half} {
        q0_* north west  q1_* north east  q2_* south west  q3_* south east
        req_* west any  cpw_* west any  tst_* east any  apb_* east any  scan_* east any
        clk west any  rst_n west any  pclk east any  presetn east any
    } {
        lappend rules [list $pattern $side $half [expr {$side in {north south} ? $north_south_layers : $west_east_layers}]]
    }
    set wrong [dict create]
    set unplaced {}
    set sides [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set places [port_side $bterm]
        if {$places eq {}} {
            lappend unplaced $name
            continue
        }
        dict set sides $name $places
        set rule {}
        foreach candidate $rules {
            if {[string match [lindex $candidate 0] $name]} {
                set rule $candidate
                break
            }
        }
        if {$rule eq {}} {
            dict lappend wrong other $name
            continue
        }
        lassign $rule pattern side half layers
        foreach place $places {
            lassign $place edge x y layer
            set ok [expr {$edge eq $side && $layer in $layers}]
            if {$half eq "west" && $x > $die_x1 + $width / 2} {
                set ok 0
            }
            if {$half eq "east" && $x < $die_x1 + $width / 2} {
                set ok 0
            }
            if {!$ok} {
                dict lappend wrong $pattern $name
            }
        }
    }
    result pins_placed [expr {$unplaced eq {}}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 2]"
    set summary [lmap {pattern names} $wrong {format "%s %d (%s)" $pattern [llength $names] [lindex $names 0]}]
    result pin_sides [expr {[dict size $wrong] == 0}] \
        [expr {[dict size $wrong] == 0 ? "every interface on its edge, half and layers" : [join $summary {, }]}]

    # clk and rst_n just above the SRAM row, scan south of the APB pins
    set sram_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
        }
    }
    set clock_ok 1
    foreach name {clk rst_n} {
        if {![dict exists $sides $name]} {
            set clock_ok 0
            continue
        }
        set y [lindex [dict get $sides $name] 0 2]
        if {$y < $sram_top || $y > $sram_top + 5 * $dbu} {
            set clock_ok 0
        }
    }
    result clock_pins $clock_ok "clk and rst_n within 5 um above the SRAM row"

    set apb_low $die_y2
    set scan_high $die_y1
    dict for {name places} $sides {
        foreach place $places {
            if {[string match apb_* $name]} {
                set apb_low [expr {min($apb_low, [lindex $place 2])}]
            }
            if {[string match scan_* $name]} {
                set scan_high [expr {max($scan_high, [lindex $place 2])}]
            }
        }
    }
    result scan_pins [expr {$scan_high < $apb_low}] [format "scan pins up to %.2f um, APB pins from %.2f um" [um $scan_high] [um $apb_low]]

    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [box_list [$inst getBBox]]
        }
    }
    set over {}
    set keepout_low {}
    dict for {name places} $sides {
        foreach place $places {
            set box [lindex $place 4]
            foreach macro $macro_boxes {
                if {[overlaps $box $macro]} {
                    lappend over $name
                }
            }
            if {[overlaps $box $keepout] && [lindex $place 3] ni $keepout_pin_layers} {
                lappend keepout_low $name
            }
        }
    }
    result pins_off_macros [expr {$over eq {}}] "[llength $over] pins over a macro [lrange $over 0 2]"
    set allowed [expr {$keepout_pin_layers eq {} ? "on any layer" : "below [lindex [lsort $keepout_pin_layers] 0]"}]
    result pins_over_keepout [expr {$keepout_low eq {}}] "[llength $keepout_low] pins $allowed over the keep-out [lrange $keepout_low 0 2]"

    # MIRRORED PLACEMENT
    # A block that the top may mirror has one pin layer on each axis, every
    # pin on its own tracks and on the tracks of the die mirrored, and a die
    # whose width and height end at the residue that this needs.
    if {[info exists die_track_pitch]} {
        set pitch [expr {round($die_track_pitch * $dbu)}]
        set residue [expr {round($die_track_residue * $dbu)}]
        result die_tracks [expr {$width % $pitch == $residue && $height % $pitch == $residue}] \
            [format "die %.3f x %.3f um, %d and %d nm over a multiple of %d nm, %d needed" [um $width] [um $height] \
                [expr {round(($width % $pitch) * 1000.0 / $dbu)}] [expr {round(($height % $pitch) * 1000.0 / $dbu)}] \
                [expr {round($pitch * 1000.0 / $dbu)}] [expr {round($residue * 1000.0 / $dbu)}]]

        set layers_ok [expr {[llength $north_south_layers] == 1 && [llength $west_east_layers] == 1}]
        set off {}
        set counted 0
        dict for {name places} $sides {
            foreach place $places {
                lassign $place edge x y layer
                set tech_layer [$tech findLayer $layer]
                set grid [$block findTrackGrid $tech_layer]
                if {$edge in {north south}} {
                    lassign [$grid getGridPatternX 0] origin lines step
                    set along $x
                    set mirrored [expr {$die_x2 - ($x - $die_x1)}]
                } else {
                    lassign [$grid getGridPatternY 0] origin lines step
                    set along $y
                    set mirrored [expr {$die_y2 - ($y - $die_y1)}]
                }
                incr counted
                if {($along - $origin) % $step != 0 || ($mirrored - $origin) % $step != 0} {
                    lappend off $name
                }
            }
        }
        result mirror_pins [expr {$layers_ok && $off eq {} && $counted > 0}] \
            "[expr {$counted - [llength $off]}] of $counted pins on track in the die and mirrored, north and south on [join $north_south_layers {, }], west and east on [join $west_east_layers {, }][expr {$off eq {} ? {} : ", off: [lrange $off 0 2]"}]"
    }
}

# SCAN CHAINS
# The flop or port that drives a scan net, through the buffers and inverters
# that repairs may have put on it.
proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "QN"} {
            return [list [string map {\\ {}} [$inst getName]] $inversions]
        }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

run scan_chains {
    set chains {}
    set channel [open $::env(CHAINS) r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length in out]} {
            lappend chains [dict create index $index clock $clock length $length in $in out $out members {}]
        } elseif {$line ne {} && $chains ne {}} {
            set last [lindex $chains end]
            dict lappend last members $line
            lset chains end $last
        }
    }
    close $channel
    set clocks [lmap chain $chains {dict get $chain clock}]
    set expected [concat [lrepeat $core_chains $core_clock] [list $apb_clock]]
    result chain_count [expr {$clocks eq $expected}] "[llength $chains] chains, clocks [lsort -unique $clocks]"

    set lengths [lmap chain [lrange $chains 0 end-1] {llength [dict get $chain members]}]
    set spread [expr {$lengths eq {} ? -1 : [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result chain_balance [expr {$spread >= 0 && $spread <= 1}] "core chains of [lsort -unique -integer $lengths] flops"

    set flops {}
    set plain 0
    set by_name [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
        if {[string match "${scan_flop_prefix}*" $master]} {
            lappend flops [string map {\\ {}} [$inst getName]]
        } elseif {[string match $flop_pattern $master]} {
            incr plain
        }
    }
    set listed [concat {*}[lmap chain $chains {dict get $chain members}]]
    result chain_cover [expr {[llength $listed] == [llength [lsort -unique $listed]] && [lsort $listed] eq [lsort $flops] && $plain == 0}] \
        "[llength $listed] flops in chains, [llength $flops] scan flops and $plain plain flops in the design"

    set broken {}
    set bad_ends {}
    set inverted 0
    foreach chain $chains {
        set previous [dict get $chain in]
        foreach name [concat [dict get $chain members] [list [dict get $chain out]]] {
            set inst [expr {[dict exists $by_name $name] ? [dict get $by_name $name] : "NULL"}]
            if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} {
                set net [[$inst findITerm SI] getNet]
            } elseif {[$block findBTerm $name] ne "NULL"} {
                set net [[$block findBTerm $name] getNet]
            } else {
                lappend broken "chain [dict get $chain index]: no scan flop or port $name"
                break
            }
            lassign [scan_source $net] source inversions
            if {$source ne $previous} {
                lappend broken "chain [dict get $chain index] at $name"
                break
            }
            incr inverted [expr {$inversions % 2}]
            set previous $name
        }
        if {[string match $sync_first_stage [lindex [dict get $chain members] end]]} {
            lappend bad_ends [dict get $chain index]
        }
    }
    result chain_polarity [expr {$inverted == 0}] "$inverted links with an odd number of inverters between flops"
    result chain_wiring [expr {$broken eq {}}] [expr {$broken eq {} ? "every SI on the previous QN, ports at both ends" : [join [lrange $broken 0 3] {, }]}]
    result chain_ends [expr {$bad_ends eq {}}] "chains ending on a synchronizer's first stage: [expr {$bad_ends eq {} ? {none} : $bad_ends}]"
}

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
