# SRAM BRANCH ON THE EXTRACTED LAYOUT
# The lead set at the tree step on estimated wires came out 13 to 20 ps
# longer once extracted (runs K9 and K10). Stages of the delay chain are added
# or taken out at the root to bring the SRAM mean back to the target. Must
# run inside an incremental global route, which routes the changed nets.
proc sram_branch_arrivals {corner} {
    set arrivals {}
    foreach inst [get_cells -filter "ref_name == $::sram_master" *] {
        lappend arrivals [clock_arrival [get_pins [get_full_name $inst]/clk] $corner]
    }
    return $arrivals
}

proc sram_branch_mean {values} {
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc sram_branch_stages {} {
    set stages {}
    set root [$::block findInst sram_clock_root]
    set net [[$root findITerm A] getNet]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sram_clock_delay_* [[$iterm getInst] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return $stages
        }
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc tune_sram_branch {stage_name} {
    set register_mean [mean_clock_arrival clk slow]
    set target [expr {$register_mean - $::sram_clock_lead}]
    set arrival [sram_branch_mean [sram_branch_arrivals slow]]
    set stages [sram_branch_stages]
    set count [expr {round(($target - $arrival) / $::sram_delay_stage_ps)}]
    if {$count < -[llength $stages]} {
        set count [expr {-[llength $stages]}]
    }
    puts [format "sram branch %s: register mean %.1f ps, SRAM mean %.1f ps at slow, target %.1f ps, %d stages, %+d" \
        $stage_name $register_mean $arrival $target [llength $stages] $count]

    # Stages next to the port go first, and new ones are put in there.
    set root [$::block findInst sram_clock_root]
    set port_net [[$::block findBTerm clk] getNet]
    for {set index 0} {$index < -$count} {incr index} {
        set stage [lindex $stages end-$index]
        set out_net [[$stage findITerm Y] getNet]
        set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        unset_dont_touch [get_cells [$stage getName]]
        odb::dbInst_destroy $stage
        foreach iterm $loads {
            set owner [$iterm getInst]
            set touched [$owner isDoNotTouch]
            $owner setDoNotTouch 0
            $iterm connect $port_net
            $owner setDoNotTouch $touched
        }
        odb::dbNet_destroy $out_net
    }
    set first [lindex [concat [list $root] $stages] end]
    if {$count < 0} {
        set first [lindex [concat [list $root] $stages] end-[expr {-$count}]]
    }
    lassign [[$root findITerm A] getAvgXY] found x y
    set master [[ord::get_db] findMaster $::sram_delay_buffer]
    set next [llength $stages]
    for {set index 0} {$index < $count} {incr index} {
        while {[$::block findInst sram_clock_delay_$next] ne "NULL" || [$::block findNet sram_clock_chain_$next] ne "NULL"} {
            incr next
        }
        set stage [odb::dbInst_create $::block $master sram_clock_delay_$next]
        set net [odb::dbNet_create $::block sram_clock_chain_$next]
        $net setSigType CLOCK
        set touched [$first isDoNotTouch]
        $first setDoNotTouch 0
        [$first findITerm A] disconnect
        [$first findITerm A] connect $net
        $first setDoNotTouch $touched
        [$stage findITerm A] connect $port_net
        [$stage findITerm Y] connect $net
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        set_dont_touch [get_cells [$stage getName]]
        set first $stage
    }
    if {$count != 0} {
        detailed_placement
    }
}
