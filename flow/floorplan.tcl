source flow/settings.tcl
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir
set_thread_count $threads

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
source flow/read_constraints.tcl
source $rc_script
set_dont_use $dont_use_cells

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# DIE SIZE
# Plain flops are counted at the size of the scan flop that replaces them.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
        continue
    }
    if {[string match $flop_pattern [$master getName]]} {
        set master [$db findMaster [regsub {^DFFHQN} [$master getName] $scan_flop_prefix]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $srams] != $sram_count} {
    error "floorplan: found [llength $srams] instances of $sram_master, expected $sram_count"
}

foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
# The die keeps the aspect ratio, so the core height solves
# ratio * h^2 + 2 * margin * (ratio - 1) * h = needed core area.
set core_need [expr {($cell_area + $macro_area) / $target_utilization}]
set margin $core_margin
set linear [expr {2 * $margin * ($aspect_ratio - 1)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $core_need)) / (2 * $aspect_ratio)}]
set core_height [snap_up $core_height $row_height]
set core_width [snap_up [expr {$aspect_ratio * ($core_height + 2 * $margin) - 2 * $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A die that must sit mirrored on the top's tracks ends its width and height
# at a fixed residue of the pin layers' pitch, found by growing the core.
if {[info exists die_track_pitch]} {
    proc off_residue {size} {
        set nm [expr {round($size * 1000)}]
        set pitch [expr {round($::die_track_pitch * 1000)}]
        return [expr {($nm - round($::die_track_residue * 1000)) % $pitch != 0}]
    }
    while {[off_residue [expr {$core_height + 2 * $margin}]]} {
        set core_height [expr {$core_height + $row_height}]
    }
    set core_width [snap_up [expr {$aspect_ratio * ($core_height + 2 * $margin) - 2 * $margin}] $site_width]
    while {[off_residue [expr {$core_width + 2 * $margin}]]} {
        set core_width [expr {$core_width + $site_width}]
    }
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}

# A speed grade keeps the outline of the block it stands in for.
if {[info exists fixed_die]} {
    lassign $fixed_die die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die: cells %.1f um2 (%d flops at scan size) + macros %.1f um2 = %.1f um2" \
    $cell_area $flop_count $macro_area [expr {$cell_area + $macro_area}]]
puts [format "die: at %.0f%% the core needs %.1f um2; core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.1f%%" \
    [expr {100 * $target_utilization}] $core_need $core_width $core_height $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {100 * $core_utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_script

# SRAM ROW
# Four mirrored pairs, pin edges facing a shared channel, the hub between the
# second and third pair. Banks are ordered by the index that tells their
# instance names apart.
set names [lmap inst $srams {$inst getName}]
set numbers [lmap name $names {regexp -all -inline {[0-9]+} $name}]
if {![info exists sram_rows]} {
    set sram_rows 1
}
set per_row [expr {$sram_count / $sram_rows}]
proc index_position {numbers count} {
    for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
        if {[llength [lsort -unique [lmap list $numbers {lindex $list $i}]]] == $count} {
            return $i
        }
    }
    return -1
}
set position [index_position $numbers $per_row]
if {$position < 0} {
    error "floorplan: no index tells the SRAM instances apart: $names"
}
# With two rows, a name pattern for each row, south first, picks the row.
set order {}
foreach inst $srams list $numbers {
    set row 0
    if {$sram_rows > 1} {
        set row [lsearch -exact [lmap pattern $sram_row_patterns {string match $pattern [$inst getName]}] 1]
        if {$row < 0} {
            error "floorplan: [$inst getName] matches no row of $sram_row_patterns"
        }
    }
    lappend order [list [expr {$row * 1000 + [lindex $list $position]}] $inst]
}
set srams [lmap pair [lsort -integer -index 0 $order] {lindex $pair 1}]

set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set sram_y [snap_near [expr {$margin + ($core_height - $sram_height) / 2}] $sram_y_grid]
# Two rows split the rest of the core into three equal bands: south returns,
# bank registers between the rows, north returns.
set row_ys [list $sram_y]
if {$sram_rows == 2} {
    set band [expr {($core_height - 2 * $sram_height) / 3}]
    set sram_y [snap_near [expr {$margin + $band}] $sram_y_grid]
    set row_ys [list $sram_y [snap_near [expr {$margin + 2 * $band + $sram_height}] $sram_y_grid]]
}
set row_west [expr {$margin + [snap_up $row_end_clearance $site_width]}]
set row_east [expr {$margin + $core_width - [snap_up $row_end_clearance $site_width]}]

# West pairs are laid from the west end, east pairs from the east end, each
# edge on the site grid and every gap at least its setting.
proc site_x {value direction} {
    set offset [expr {($value - $::margin) / $::site_width}]
    set sites [expr {$direction eq "up" ? ceil($offset - 1e-9) : floor($offset + 1e-9)}]
    return [expr {$::margin + $sites * $::site_width}]
}
set west_x [list $row_west]
lappend west_x [site_x [expr {[lindex $west_x end] + $sram_width + $sram_channel}] up]
lappend west_x [site_x [expr {[lindex $west_x end] + $sram_width + $sram_back_gap}] up]
lappend west_x [site_x [expr {[lindex $west_x end] + $sram_width + $sram_channel}] up]
set east_x [list [site_x [expr {$row_east - $sram_width}] down]]
set east_x [linsert $east_x 0 [site_x [expr {[lindex $east_x 0] - $sram_channel - $sram_width}] down]]
set east_x [linsert $east_x 0 [site_x [expr {[lindex $east_x 0] - $sram_back_gap - $sram_width}] down]]
set east_x [linsert $east_x 0 [site_x [expr {[lindex $east_x 0] - $sram_channel - $sram_width}] down]]
foreach y $row_ys row [lrange [list 0 1] 0 [expr {$sram_rows - 1}]] {
    set sram_boxes {}
    set row_srams [lrange $srams [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    foreach inst $row_srams x [concat $west_x $east_x] orient {MY R0 MY R0 MY R0 MY R0} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend sram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set sram_top [expr {$y + $sram_height}]
    set hub_west [lindex $sram_boxes 3 2]
    set hub_east [lindex $sram_boxes 4 0]
    puts [format "sram row: y %.3f to %.3f, ends clear %.3f and %.3f um, channels %s um, hub %.3f um wide" \
        $y $sram_top [expr {[lindex $sram_boxes 0 0] - $margin}] \
        [expr {$margin + $core_width - [lindex $sram_boxes 7 2]}] \
        [join [lmap pair {0 1 2 3} {format %.3f [expr {[lindex $sram_boxes [expr {2 * $pair + 1}] 0] - [lindex $sram_boxes [expr {2 * $pair}] 2]}]}] /] \
        [expr {$hub_east - $hub_west}]]
}

# KEEP-OUT
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
odb::dbBlockage_create $block [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
foreach name $keepout_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
}

# The tap step cuts rows around macros only, so the rows under the keep-out
# are shortened here.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $keepout_y || [um [$box xMax]] <= $keepout_x} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {int(floor(([dbu $keepout_x] - [$box xMin]) / [$row_site getWidth]))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$row_site getWidth]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each interface gets a stretch of its edge. Bits go in order onto slots: on
# the first layer every n-th track clear of the grid's straps, on the second
# the free tracks between straps.
proc strap_centres {layer low high} {
    set layer [string tolower $layer]
    set width [set ::${layer}_strap_width]
    set spacing [set ::${layer}_strap_spacing]
    set pitch [set ::${layer}_strap_pitch]
    set offset [set ::${layer}_strap_offset]
    set centres {}
    for {set start [expr {$::margin + $offset}]} {$start < $high + $pitch} {set start [expr {$start + $pitch}]} {
        foreach centre [list $start [expr {$start + $width + $spacing}]] {
            if {$centre > $low - $pitch && $centre < $high + $pitch} {
                lappend centres $centre
            }
        }
    }
    return $centres
}

proc track_slots {layer low high stride} {
    set layer_object [$::tech findLayer $layer]
    set grid [$::block findTrackGrid $layer_object]
    if {[$layer_object getDirection] eq "VERTICAL"} {
        set origin [um [lindex [$grid getGridPatternX 0] 0]]
        set step [um [lindex [$grid getGridPatternX 0] 2]]
    } else {
        set origin [um [lindex [$grid getGridPatternY 0] 0]]
        set step [um [lindex [$grid getGridPatternY 0] 2]]
    }
    set min_width [um [$layer_object getWidth]]
    set blocked {}
    set key [string tolower $layer]
    if {[info exists ::${key}_strap_width]} {
        set width [set ::${key}_strap_width]
        set reach [expr {$width / 2 + [um [$layer_object getSpacing [dbu $width] 0]] + $min_width / 2}]
        foreach centre [strap_centres $layer $low $high] {
            lappend blocked [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
        }
    }
    set slots {}
    set free 0
    set first [expr {int(ceil(($low - $origin) / $step))}]
    for {set k $first} {$origin + $k * $step <= $high} {incr k} {
        set coordinate [expr {$origin + $k * $step}]
        set clear 1
        foreach span $blocked {
            if {$coordinate > [lindex $span 0] && $coordinate < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        if {$free % $stride == 0} {
            lappend slots [list $coordinate $layer]
        }
        incr free
    }
    return $slots
}

proc spread {slots count} {
    set picked {}
    set total [llength $slots]
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $picked
}

proc ports_in_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$name eq $pattern} {
                lappend bits [list -1 $name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $pattern} {
                lappend bits [list $index $name]
            }
        }
        if {$bits eq {}} {
            error "pins: no port $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

set placed_ports {}
proc place_group {edge low high patterns {first_limit {}}} {
    set ports [ports_in_order $patterns]
    set count [llength $ports]
    if {$edge in {north south}} {
        lassign $::north_south_layers first_layer second_layer
        set stride $::m5_pin_stride
    } else {
        lassign $::west_east_layers first_layer second_layer
        set stride $::m4_pin_stride
    }
    set first_high [expr {$first_limit eq {} ? $high : min($high, $first_limit)}]
    set first_slots [track_slots $first_layer $low $first_high $stride]
    set second_slots {}
    if {$second_layer ne {}} {
        set second_slots [track_slots $second_layer $low $high 1]
    }
    set first_count [expr {min([llength $first_slots], int(ceil($count * $::first_layer_share)))}]
    set second_count [expr {$count - $first_count}]
    if {$second_count > [llength $second_slots]} {
        error "pins: $edge $patterns need $count slots, have [llength $first_slots] + [llength $second_slots]"
    }
    set slots [lsort -real -index 0 [concat [spread $first_slots $first_count] [spread $second_slots $second_count]]]
    foreach port $ports slot $slots {
        lassign $slot coordinate layer
        set width [um [[$::tech findLayer $layer] getWidth]]
        switch $edge {
            north {set location [list $coordinate [expr {$::die_height - $::pin_length / 2}]]; set size [list $width $::pin_length]}
            south {set location [list $coordinate [expr {$::pin_length / 2}]]; set size [list $width $::pin_length]}
            west {set location [list [expr {$::pin_length / 2}] $coordinate]; set size [list $::pin_length $width]}
            east {set location [list [expr {$::die_width - $::pin_length / 2}] $coordinate]; set size [list $::pin_length $width]}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        lappend ::placed_ports $port
    }
    puts [format "pins: %-5s %-40s %4d pins, %7.3f to %7.3f um, %d on %s, %d on %s" $edge \
        [string range [join $patterns ,] 0 39] $count $low $high $first_count $first_layer $second_count $second_layer]
}

set middle [expr {$die_width / 2}]
set edge_low $pin_corner_clearance
set north_high [expr {$die_width - $pin_corner_clearance}]
set east_high [expr {$keepout_y - $pin_corner_clearance}]
set west_high [expr {$die_height - $pin_corner_clearance}]
set m5_limit [expr {$keepout_x - $pin_corner_clearance}]

place_group north $edge_low [expr {$middle - $pin_group_gap / 2}] {q0_valid q0_ready q0_data}
place_group north [expr {$middle + $pin_group_gap / 2}] $north_high {q1_valid q1_ready q1_data} $m5_limit
place_group south $edge_low [expr {$middle - $pin_group_gap / 2}] {q2_valid q2_ready q2_data}
place_group south [expr {$middle + $pin_group_gap / 2}] $north_high {q3_valid q3_ready q3_data}

set clock_low [expr {$sram_top + $clock_pin_gap}]
set clock_high [expr {$clock_low + $pin_group_gap}]
# The settings may put the handshake of the copy and store ports at the
# north end of their stretch, the end nearest the hub's ready logic.
proc intake_order {patterns} {
    if {![info exists ::handshake_pins_north] || !$::handshake_pins_north} {
        return $patterns
    }
    return [concat [lsearch -all -inline -not -regexp $patterns {_(valid|ready)$}] \
        [lsearch -all -inline -regexp $patterns {_(valid|ready)$}]]
}

place_group west $edge_low [expr {$sram_top - $pin_group_gap / 2}] [intake_order {cpw_valid cpw_ready cpw_row cpw_data}]
place_group west $clock_low $clock_high {clk rst_n}
place_group west [expr {$clock_high + $pin_group_gap}] $west_high {req_valid req_ready req_row req_quadrant req_transpose}

# East edge from the keep-out down: APB with its clock, scan, then tile stores.
set east_groups [list \
    {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} \
    {scan_en scan_in scan_out} \
    [intake_order {tst_valid tst_ready tst_row tst_data}]]
set counts [lmap group $east_groups {llength [ports_in_order $group]}]
set total [tcl::mathop::+ {*}$counts]
set span [expr {$east_high - $edge_low - $pin_group_gap * ([llength $east_groups] - 1)}]
set high $east_high
foreach group $east_groups count $counts {
    set low [expr {$high - $span * $count / $total}]
    place_group east [expr {max($low, $edge_low)}] $high $group
    set high [expr {$low - $pin_group_gap}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "pins: ports without a place: [lrange $unplaced 0 9]"
}

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and threshold. SI
# takes the flop's own QN until the chains are stitched after placement, so
# the first placement sees no new long net.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match $flop_pattern $name]} {
        continue
    }
    set scan_master [$db findMaster [regsub {^DFFHQN} $name $scan_flop_prefix]]
    if {$scan_master eq "NULL"} {
        error "scan: no scan flop for $name"
    }
    # swapMaster wants equal pin lists, so the flop is made anew under its own name
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${inst_name}_qn"]
    }
    dict set nets SE $scan_enable
    dict set nets SI [dict get $nets QN]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop_prefix"

# SAVE
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
