set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through
# clock gates, buffers and inverters.
set clock_of_net [dict create]
proc clock_root {net} {
    if {[dict exists $::clock_of_net $net]} {
        return [dict get $::clock_of_net $net]
    }
    set root {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq {}} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend inputs $pin
                }
            }
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set inputs [list $clock_pin]
            }
            if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
                error "scan: clock net [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName]), which is no gate or buffer"
            }
            set root [clock_root [[lindex $inputs 0] getNet]]
        }
    }
    if {$root eq {}} {
        error "scan: clock net [$net getName] has no driver"
    }
    dict set ::clock_of_net $net $root
    return $root
}

# The flop that drives a net, looking back through buffers and inverters.
proc source_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        if {[string match "${::scan_flop_prefix}*" [[$driver getMaster] getName]]} {
            return $driver
        }
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set flops [dict create]
set domain_of [dict create]
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {![string match "${scan_flop_prefix}*" [$master getName]]} {
        if {![string match ICG* [$master getName]]} {
            lappend unscanned "[$inst getName] ([$master getName])"
        }
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock $inst
    dict set domain_of $inst $clock
}
if {$unscanned ne {}} {
    error "scan: [llength $unscanned] registers have no scan flop, first [lrange $unscanned 0 4]"
}
foreach clock [dict keys $flops] {
    if {$clock ni [list $core_clock $apb_clock]} {
        error "scan: [llength [dict get $flops $clock]] flops on $clock, which has no chain"
    }
}

# A chain must not end on the first stage of a synchronizer: the flop whose
# data comes from a flop of the other clock. Nor on a flop that already
# drives a port.
proc bad_end {inst} {
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source ne {} && [dict get $::domain_of $source] ne [dict get $::domain_of $inst]} {
        return 1
    }
    if {[string match $::sync_first_stage [$inst getName]]} {
        return 1
    }
    return [expr {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0}]
}

# ORDER
# Flops are grouped by the net at their clock pin: a clock gate's output
# before the tree, a leaf of the tree after it. Neighbours in a chain then
# share their clock branch, so a scan link sees almost no skew and no
# derate on an uncommon clock path. Groups follow the serpentine order of
# their centres (west to east, then back), and so do the flops inside each.
proc serpentine_key {x y band} {
    set row [expr {int($y / ($band * $::dbu))}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc sort_serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list {*}[serpentine_key $x $y $band] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# The net that feeds a group's driver: the branch above a leaf, or the clock
# at a gate. Groups on one branch follow one another, so that a scan link
# between groups still shares most of its clock path.
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [[$input getNet] getName]
        }
    }
    return [$net getName]
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc sort_by_centre {groups band} {
    set keyed {}
    dict for {key members} $groups {
        lappend keyed [list {*}[serpentine_key {*}[centre $members] $band] $key]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

proc order_by_clock_group {insts} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set branches [dict create]
    set branch_flops [dict create]
    dict for {net members} $groups {
        set parent [parent_net $net]
        dict lappend branches $parent $net
        dict lappend branch_flops $parent {*}$members
    }
    set ordered {}
    foreach parent [sort_by_centre $branch_flops $::group_band] {
        set leaves [dict create]
        foreach net [dict get $branches $parent] {
            dict set leaves $net [dict get $groups $net]
        }
        foreach net [sort_by_centre $leaves $::group_band] {
            lappend ordered {*}[sort_serpentine [dict get $groups $net] $::chain_band]
        }
    }
    puts "scan: [dict size $groups] clock groups on [dict size $branches] branches among [llength $insts] flops"
    return $ordered
}

set chains {}
set ordered [order_by_clock_group [dict get $flops $core_clock]]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [list $core_clock [lrange $ordered $first $last]]
}
lappend chains [list $apb_clock [order_by_clock_group [dict get $flops $apb_clock]]]

# STITCH
# Outputs of an earlier stitch are freed first, so that no chain end looks
# as if it already drove a port.
for {set index 0} {$index < [llength $chains]} {incr index} {
    set out_term [$block findBTerm "$scan_out_port\[$index\]"]
    if {$out_term ne "NULL" && [$out_term getNet] ne "NULL"} {
        $out_term disconnect
    }
}

# Each SI takes the QN of the flop before it. SDFH has only QN, so every
# stage of a chain inverts.
# The chain list names flops as the netlist does, without the DEF's escapes.
# Placement keeps its own list, because the tree step stitches again.
if {![info exists chain_list]} {
    set chain_list $pnr_dir/3_place_scan_chains.txt
}
set chain_file [open $chain_list w]
set index 0
foreach chain $chains {
    lassign $chain clock members
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [bad_end [lindex $members $end]]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan: chain $index has no flop that may end it"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set in_term [$block findBTerm "$scan_in_port\[$index\]"]
    set out_term [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan: no port $scan_in_port\[$index\] or $scan_out_port\[$index\]"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $in_term connect $previous
    }
    puts $chain_file "chain $index $clock [llength $members] $scan_in_port\[$index\] $scan_out_port\[$index\]"
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file [string map {\\ {}} [$inst getName]]
    }
    $out_term connect $previous
    puts [format "scan: chain %2d on %-4s %5d flops" $index $clock [llength $members]]
    incr index
}
close $chain_file

# LEFTOVERS
# The scan outputs were tied low in the netlist, and a second stitch leaves
# the buffers of the first one driving nothing. Both are removed.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|INV|HB)} $master] || [$inst isDoNotTouch]} {
            continue
        }
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1} {
            continue
        }
        set net [[lindex $outputs 0] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
                continue
            }
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] > 0} {
                continue
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "scan: $removed unused ties and buffers removed"
