# REPEATERS ON TREE NETS
# The tree builder holds its slew aim at register pins only, and its upper
# nets run 100 to 150 um with edges of up to 118 ps at SS. A net whose loads
# are all clock cells, and whose worst input is over the aim, gets a buffer in
# front of every load, halfway along its wire, so that sibling branches gain
# the same delay. A leaf net over the aim gets the next larger buffer or
# clock gate.
set clock_repeater_index 0

proc clock_pin_slew {iterm corner} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text [list report_slews -scene $corner [get_pins $name]]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]]
    return [tcl::mathfunc::max 0.0 {*}$values]
}

proc clock_cell {inst} {
    regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc repeat_clock_nets {root aim corner} {
    set master [[ord::get_db] findMaster $::clock_repeater]
    set count 0
    set resized 0
    set resized_before 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set nets {}
        foreach net [tree_nets $root] {
            set driver {}
            set loads {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {$driver eq {}} {
                continue
            }
            foreach load $loads {
                set worst [expr {max($worst, [clock_pin_slew $load $corner])}]
            }
            if {$worst <= $aim} {
                continue
            }
            # A leaf that drives registers gets a larger buffer instead.
            if {[lsearch -exact [lmap load $loads {clock_cell [$load getInst]}] 0] >= 0} {
                set driver_inst [$driver getInst]
                foreach sizes [list $::clock_buffer_sizes $::clock_gate_sizes_up] {
                    set size [lsearch -exact $sizes [[$driver_inst getMaster] getName]]
                    if {$size >= 0 && $size < [llength $sizes] - 1} {
                        set cell [get_cells [$driver_inst getName]]
                        set touched [$driver_inst isDoNotTouch]
                        unset_dont_touch $cell
                        $driver_inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
                        if {$touched} {
                            set_dont_touch $cell
                        }
                        incr resized
                    }
                }
                continue
            }
            if {[llength $loads] <= $::clock_repeater_fanout} {
                lappend nets [list $net $driver $loads]
            }
        }
        if {$nets eq {} && $resized == $resized_before} {
            break
        }
        set resized_before $resized
        foreach entry $nets {
            lassign $entry net driver loads
            lassign [$driver getAvgXY] found driver_x driver_y
            foreach load $loads {
                lassign [$load getAvgXY] found load_x load_y
                set index [incr ::clock_repeater_index]
                set buffer [odb::dbInst_create $::block $master clkbuf_repeat_$index]
                set out_net [odb::dbNet_create $::block clknet_repeat_$index]
                $out_net setSigType CLOCK
                set owner [$load getInst]
                set touched [$owner isDoNotTouch]
                $owner setDoNotTouch 0
                $load disconnect
                $load connect $out_net
                $owner setDoNotTouch $touched
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $out_net
                $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
                $buffer setPlacementStatus PLACED
                incr count
            }
        }
        detailed_placement
        puts "clock repeaters: round $round, [llength $nets] nets over $aim ps, $count repeaters and $resized larger leaf buffers so far"
    }
    estimate_parasitics -placement
    return $count
}
