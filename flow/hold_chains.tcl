# HOLD CHAINS
# Hold repair adds one cell at a time, so a link that misses by more than the
# delay of a small cell ends up with a chain of them. A chain whose delay one
# hold cell gives is made that one cell, the smallest that does, and hold is
# repaired once more for any end that the single cell leaves short. Delays
# are the median of each cell's own delay in the design at the fast corner.
# Needs hold_cells (smallest delay first) and hold_chain_margin (ps).

proc is_hold_cell {inst} {
    return [expr {[string match hold* [$inst getName]] && [[$inst getMaster] getName] in $::hold_cells}]
}

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        return {}
    }
    return [lindex $loads 0]
}

proc cell_delay {inst} {
    with_output_to_variable text {report_dcalc -from [get_pins [$inst getName]/A] -to [get_pins [$inst getName]/Y] -scene fast -digits 2}
    set delays [regexp -all -inline {Delay\s*=\s*([-0-9.]+)} $text]
    if {$delays eq {}} {
        error "hold chains: no delay of [$inst getName] at the fast corner"
    }
    return [tcl::mathfunc::max {*}[lmap {match value} $delays {set value}]]
}

set block [ord::get_db_block]

# DELAY OF EACH HOLD CELL
set samples [dict create]
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        set master [[$inst getMaster] getName]
        if {![dict exists $samples $master] || [llength [dict get $samples $master]] < 25} {
            dict lappend samples $master [cell_delay $inst]
        }
    }
}
set cell_delays [dict create]
foreach master $hold_cells {
    if {[dict exists $samples $master]} {
        set sorted [lsort -real [dict get $samples $master]]
        dict set cell_delays $master [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
}

# CHAINS
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} {
        continue
    }
    set chain [list $inst]
    set cell $inst
    while 1 {
        set load [single_load [[$cell findITerm Y] getNet]]
        if {$load eq {} || [[$load getMTerm] getName] ne "A" || ![is_hold_cell [$load getInst]]} {
            break
        }
        set cell [$load getInst]
        lappend chain $cell
    }
    if {[llength $chain] > 1} {
        lappend chains $chain
    }
}

# ONE CELL FOR A CHAIN
set merged 0
set removed 0
foreach chain $chains {
    set total 0.0
    set known 1
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        if {![dict exists $cell_delays $master]} {
            set known 0
            break
        }
        set total [expr {$total + [dict get $cell_delays $master]}]
    }
    if {!$known} {
        continue
    }
    set choice {}
    dict for {master delay} $cell_delays {
        if {$delay >= $total - $hold_chain_margin} {
            set choice $master
            break
        }
    }
    if {$choice eq {}} {
        continue
    }
    set head [lindex $chain 0]
    set end_net [[[lindex $chain end] findITerm Y] getNet]
    set head_out [$head findITerm Y]
    set inner_nets {}
    foreach inst [lrange $chain 1 end] {
        lappend inner_nets [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
    }
    $head_out disconnect
    foreach net $inner_nets {
        odb::dbNet_destroy $net
    }
    $head_out connect $end_net
    $head swapMaster [[ord::get_db] findMaster $choice]
    incr merged
    incr removed [expr {[llength $chain] - 1}]
}
set delay_text [join [lmap {master delay} $cell_delays {format "%s %.1f" [lindex [split $master _] 0] $delay}] ", "]
puts "hold chains: [llength $chains] chains of two or more cells, $merged made one cell ($removed cells removed); delays at FF $delay_text ps"
