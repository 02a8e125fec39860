source flow/settings.tcl
source flow/settings_backend.tcl
set source $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set stamp $::env(VIEWS_STAMP)
file mkdir $views_dir
set_thread_count $::env(VIEWS_THREADS)

read_db $source.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Rectangles less a hole
proc subtract {rects hole} {
    lassign $hole hx1 hy1 hx2 hy2
    set result {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
            lappend result $rect
            continue
        }
        if {$hy1 > $y1} {
            lappend result [list $x1 $y1 $x2 $hy1]
        }
        if {$hy2 < $y2} {
            lappend result [list $x1 $hy2 $x2 $y2]
        }
        set low [expr {max($y1, $hy1)}]
        set high [expr {min($y2, $hy2)}]
        if {$hx1 > $x1} {
            lappend result [list $x1 $low $hx1 $high]
        }
        if {$hx2 < $x2} {
            lappend result [list $hx2 $low $x2 $high]
        }
    }
    return $result
}

# Openings along one edge, as intervals of the edge merged where they touch
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $interval
        }
    }
    return $merged
}

# Parts of a strip from low to high along the edge that no opening takes
proc strip_parts {low high openings} {
    set parts {}
    set start $low
    foreach opening [merge_intervals $openings] {
        lassign $opening from to
        if {$from >= $high} {
            break
        }
        if {$from > $start} {
            lappend parts [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
        lappend parts [list $start $high]
    }
    return $parts
}

proc lef_rect {box} {
    return "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# PINS
# Every signal pin has one shape, which touches one edge of the die. Offsets
# run from the west end of the north and south edges and from the south end
# of the west and east edges.
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "views: [$bterm getName] has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    if {[$box yMax] == $die_height} {
        set edge N
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } elseif {[$box xMax] == $die_width} {
        set edge E
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[$box yMin] == 0} {
        set edge S
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } elseif {[$box xMin] == 0} {
        set edge W
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
        error "views: [$bterm getName] does not touch the die edge"
    }
    lappend signal_pins [list [lsearch {N E S W} $edge] $offset [$bterm getName] $edge $bterm $box]
}
set signal_pins [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $signal_pins]]]

# PIN ORDER FILE
set lines [list "# $stamp" "# edge layer offset_um name, edges of the block in R0, offsets of pin centres"]
foreach pin $signal_pins {
    lassign $pin rank offset name edge bterm box
    lappend lines [format "%s %s %s %s" $edge [[$box getTechLayer] getName] [um $offset] $name]
}
write_text $views_dir/$design_top.pins "[join $lines \n]\n"

# OBSTRUCTIONS
# The obstructions carry their layer's least width as design-rule width, so
# that the top's wires keep only the narrow spacing from them. That holds
# while no wide metal of the block comes nearer the die edge than its own
# spacing.
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {$width <= [$layer getWidth]} {
                continue
            }
            set reach [expr {min([$shape xMin], [$shape yMin], $die_width - [$shape xMax], $die_height - [$shape yMax])}]
            if {$reach < [$layer getSpacing $width [expr {max([$shape getDX], [$shape getDY])}]]} {
                error "views: wide [$layer getName] metal of [$net getName] lies [um $reach] um from the die edge"
            }
        }
    }
}

# Every routing layer is closed over the die, less an opening in front of each
# signal pin and the block's own routing obstructions (the monitor keep-out).
# An opening is one spacing wider than its pin on both sides and one spacing
# deeper, so that a wire of the top that ends on the pin clears the metal
# behind the obstruction.
set obstructions [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set spacing [$layer getSpacing]
    set depth 0
    set openings [dict create N {} E {} S {} W {}]
    foreach pin $signal_pins {
        lassign $pin rank offset pin_name edge bterm box
        if {[[$box getTechLayer] getName] ne $name} {
            continue
        }
        if {$edge in {N S}} {
            set reach [expr {[$box yMax] - [$box yMin] + $spacing}]
            dict lappend openings $edge [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
            set reach [expr {[$box xMax] - [$box xMin] + $spacing}]
            dict lappend openings $edge [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
        set depth [expr {max($depth, $reach)}]
    }

    # Inner part, then one strip along each edge, the corners with the north
    # and south strips
    set rects [list [list $depth $depth [expr {$die_width - $depth}] [expr {$die_height - $depth}]]]
    if {$depth > 0} {
        foreach part [strip_parts 0 $die_width [dict get $openings S]] {
            lappend rects [list [lindex $part 0] 0 [lindex $part 1] $depth]
        }
        foreach part [strip_parts 0 $die_width [dict get $openings N]] {
            lappend rects [list [lindex $part 0] [expr {$die_height - $depth}] [lindex $part 1] $die_height]
        }
        foreach part [strip_parts $depth [expr {$die_height - $depth}] [dict get $openings W]] {
            lappend rects [list 0 [lindex $part 0] $depth [lindex $part 1]]
        }
        foreach part [strip_parts $depth [expr {$die_height - $depth}] [dict get $openings E]] {
            lappend rects [list [expr {$die_width - $depth}] [lindex $part 0] $die_width [lindex $part 1]]
        }
    }

    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name} {
            set rects [subtract $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    dict set obstructions $name [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

# ABSTRACT LEF
set lines [list "# $stamp" {VERSION 5.8 ;} {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} {} "MACRO $design_top" \
    {  CLASS BLOCK ;} "  FOREIGN $design_top 0 0 ;" {  ORIGIN 0 0 ;} \
    "  SIZE [um $die_width] BY [um $die_height] ;" {  SYMMETRY X Y ;}]
foreach pin $signal_pins {
    lassign $pin rank offset name edge bterm box
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;" \
        {    PORT} "      LAYER [[$box getTechLayer] getName] ;" [lef_rect $box] {    END} "  END $name"
}
foreach name [lsort [lmap bterm $supply_pins {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
    set ports {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend ports [list [$box xMin] [$box yMin] [[$box getTechLayer] getName] $box]
        }
    }
    foreach port [lsort -integer -index 1 [lsort -integer -index 0 $ports]] {
        lappend lines {    PORT} "      LAYER [lindex $port 2] ;" [lef_rect [lindex $port 3]] {    END}
    }
    lappend lines "  END $name"
}
lappend lines {  OBS}
dict for {name rects} $obstructions {
    lappend lines "    LAYER $name DESIGNRULEWIDTH [um [[$tech findLayer $name] getWidth]] ;"
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        lappend lines "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
    }
}
lappend lines {  END} "END $design_top" {} {END LIBRARY}
write_text $views_dir/$design_top.lef "[join $lines \n]\n"

set rect_counts {}
dict for {name rects} $obstructions {
    lappend rect_counts "$name [llength $rects]"
}
puts "views: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins, obstruction rectangles [join $rect_counts {, }]"

# NETLISTS
write_verilog -remove_cells $netlist_removed_cells $views_dir/$design_top.v
write_verilog -include_pwr_gnd $views_dir/${design_top}_supply.v

# README
set die_text "[um $die_width] x [um $die_height] um"
set title_rule [string repeat = [string length "$design_top views"]]
set placement_text "Placed in R0 at a multiple of 0.192 um, every pin lands on the top's tracks. Mirrored
(MX or MY), the pins of one of the two layers on the mirrored edges fall between tracks,
because the M4 and M6 tracks (and the M5 and M7 tracks) start at offsets that differ by
half their common step."
if {[info exists die_track_pitch]} {
    set placement_text "The west and east pins are on M4 alone and the north and south pins on M5 alone,
and the die's width and height are each [expr {round($die_track_residue * 1000)}] nm more than a multiple of
[expr {round($die_track_pitch * 1000)}] nm. Placed in R0, MX, MY or R180 with its lower left corner at a
multiple of 0.192 um, every pin lands on the top's tracks."
}
set signal_count [llength $signal_pins]
set database [file tail $source]
set readme [subst -nocommands {$design_top views
$title_rule

These files hand the routed ``$design_top`` block ($die_text, $signal_count signal pins, supply
pins VDD and VSS on M7) to the compute-unit top. ``make views`` writes them from the
flow's final database ($database), and they come out the same each time from the same
database.

================================  ==========================================================
File                              Contents
================================  ==========================================================
``${design_top}.gds``                      Layout merged with the cells, on the seven-layer map
``${design_top}.lef``                      Abstract on the seven-layer technology
``${design_top}.pins``                     Pin order: edge, layer, offset in um, name
``${design_top}_SS.lib`` and TT, FF        Timing model of the functional mode at each corner
``${design_top}.v``                        Netlist without supply pins, taps and fillers
``${design_top}_supply.v``                 Netlist with supply pins and every cell
``${design_top}_SS.spef`` and TT, FF       Parasitics of the routed block
``${design_top}_func.sdc``, ``_shift``     Constraints of each mode as sign-off reads them
``tech/``                         Seven-layer technology, made by ``flow/tech.tcl``
================================  ==========================================================

Abstract and pins
-----------------

Every signal pin lies on the die edge at its drawn layer and position, listed in the
order of ``${design_top}.pins``, whose offsets run from the west end of the north and south edges
and from the south end of the west and east edges (block in R0). The supply pins are the
grid's M7 feed points. Each routing layer is closed over the die, less an opening one
spacing wider and deeper than each signal pin and less the monitor keep-out in the
northeast corner, which is open on M1 to M5. The grid's M6 and M7 straps cross the
keep-out, so those layers stay closed there. The obstructions carry the least width of
their layer as design-rule width, which holds because no wide metal of the block comes
nearer the die edge than 0.3 um.

$placement_text

Timing models
-------------

Each model is written in a session with only its corner's libraries loaded, from the
routed parasitics and ``constraints/${design_top}_views.sdc``. That file has no driving cells,
port budgets or clock uncertainty. The setup and hold checks of the models hold the
block's derates, while the clock-to-output arcs are written underated: the top must time
them under the block's derates (0.95 early, 1.05 late), as it does its own cells. The
scan enable is held low and has no checks, and neither have the unread APB inputs
(``apb_penable``, ``apb_pwdata`` above bit 1).

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction.
The constraints of each mode were read on the routed block with the tree built and all
three corners loaded, and written back whole: clocks, uncertainty, case analysis, derates,
driving cells, loads, exceptions and the port budgets, each against the register clock pin
nearest the mean clock arrival. They serve a top that times the block flat.
}]
write_text $views_dir/README.rst $readme
