# THRESHOLD VOLTAGE BY SLACK
# Logic with setup slack to spare moves to RVT, which leaks about a
# twenty-eighth of LVT at SS. The flavours of a cell differ only in their
# implant, so a swap moves no pin and needs no new wire. A cell whose output
# then falls under the setup margin goes back, until none does. Flip-flops,
# clock gates, the clock tree, the port buffers and cells kept from change
# keep their cells.
# Needs vt_swap_slack and setup_margin_ps (ps).

proc flavour_of {master target} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour] || $flavour eq $target} {
        return {}
    }
    set cell [[ord::get_db] findMaster ${stem}$target]
    if {$cell eq "NULL"} {
        return {}
    }
    return $cell
}

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc kept_cell {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || [string match clkbuf* $name]
            || [regexp {^(input|output)\d+$} $name] || [string match *_clkbuf $name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Slacks are all read before any swap, since each swap sends the timer
# through the design again at the next query.
proc swap_by_slack {target} {
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [flavour_of [[$inst getMaster] getName] $target]
        if {$cell ne {} && ![kept_cell $inst] && [output_slack $inst] >= $::vt_swap_slack} {
            lappend chosen [list $inst $cell]
        }
    }
    set swapped {}
    foreach entry $chosen {
        lassign $entry inst cell
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $cell
    }
    set count [llength $swapped]
    set restored 0
    while 1 {
        set kept {}
        set failing {}
        foreach entry $swapped {
            if {[output_slack [lindex $entry 0]] < $::setup_margin_ps} {
                lappend failing $entry
            } else {
                lappend kept $entry
            }
        }
        foreach entry $failing {
            lassign $entry inst original
            $inst swapMaster $original
        }
        set back [llength $failing]
        set swapped $kept
        incr restored $back
        if {$back == 0} {
            break
        }
    }
    return [list $count $restored]
}

lassign [swap_by_slack R] tried restored
puts "vt recovery: $tried cells to RVT, $restored of them back"
lassign [swap_by_slack L] tried restored
puts "vt recovery: $tried SLVT cells to LVT, $restored of them back"
