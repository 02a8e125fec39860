# CLOCK GATES BY LOCATION
# Each clock gate is split by the places of its registers into groups of at
# most clock_gate_cluster_size flops within clock_gate_diameter, one gate per
# group at the group's centre. A gate then drives about one leaf of the tree,
# and gated and free registers nearby share their path down to the last
# levels. Clones keep the enable and the test enable of the gate that they
# copy.
# The registers of the queue lanes and the banks lie scattered over the hub
# and the rows, so halving leaves groups of a few flops. A group under
# clock_gate_least_flops joins the nearest group of its gate instead, because
# a gate's clock pin costs as much as four flops' and a clone would save no
# wire.

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y $iterm]
}

# Recursive halving at the median of the longer side, until a group is
# small and narrow enough.
proc split_sinks {sinks size diameter} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $diameter} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
        [split_sinks [lrange $sorted $half end] $size $diameter]]
}

proc group_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    set count [llength $sinks]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc merge_small_groups {groups least} {
    while {[llength $groups] > 1} {
        set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
        set small [lindex $groups 0]
        if {[llength $small] >= $least} {
            break
        }
        set groups [lrange $groups 1 end]
        lassign [group_centre $small] x y
        set nearest 0
        set best_distance {}
        set index 0
        foreach group $groups {
            lassign [group_centre $group] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best_distance $distance
                set nearest $index
            }
            incr index
        }
        lset groups $nearest [concat [lindex $groups $nearest] $small]
    }
    return $groups
}

proc place_near {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set gate_diameter [expr {round($clock_gate_diameter * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# A gate drives its group without a buffer below it, so each is sized once
# here by its flops and kept from resizing, which would trade the small
# gate for the eight-times one at triple the area.
proc gate_master {flops} {
    foreach {most cell} $::clock_gate_sizes {
        if {$flops <= $most} {
            return [[ord::get_db] findMaster $cell]
        }
    }
    return [[ord::get_db] findMaster [lindex $::clock_gate_sizes end]]
}

set clones 0
foreach gate $gates {
    set out_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [sink_point $iterm]
        }
    }
    set groups [split_sinks $sinks $clock_gate_cluster_size $gate_diameter]
    set groups [merge_small_groups $groups $clock_gate_least_flops]
    $gate swapMaster [gate_master [llength [lindex $groups 0]]]
    place_near $gate [group_centre [lindex $groups 0]]

    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_clone$index"
        set clone [odb::dbInst_create $block [gate_master [llength $group]] $name]
        set clone_net [odb::dbNet_create $block "${name}_gclk"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $clone_net
        }
        place_near $clone [group_centre $group]
        incr clones
    }
}
puts [format "clock gates: %d gates split into %d by the places of their registers (%d clones), groups of %d to %d flops within %.0f um where they are not merged" \
    [llength $gates] [expr {[llength $gates] + $clones}] $clones $clock_gate_least_flops $clock_gate_cluster_size $clock_gate_diameter]
detailed_placement
set_dont_touch [get_cells -filter "ref_name =~ $clock_gate_pattern" *]
