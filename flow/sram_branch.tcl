# SRAM CLOCK BRANCH
# The SRAM gates hang on a tree of their own, rooted on the clock port beside
# the register tree's root, so that no register net carries their wire. Its
# lead on the register mean is set by a chain of buffers at the root, where
# every SRAM shares it.
source flow/clock_repeaters.tcl
set repeaters [repeat_clock_nets [[$block findBTerm clk] getNet] $clock_slew_aim slow]
puts "clock repeaters: $repeaters on the register tree"

set register_mean [dict create]
foreach corner $corners {
    dict set register_mean $corner [mean_clock_arrival clk $corner]
}
# Extraction adds more to the lead than these estimates show, so the tree
# step aims that much short, and the ECO stage tunes the rest.
set target [expr {[dict get $register_mean slow] - $sram_clock_lead + $sram_lead_extraction_gain}]
puts [format "sram branch: register mean %.1f ps at slow, target %.1f ps" [dict get $register_mean slow] $target]

set port_net [[$block findBTerm clk] getNet]
set tree_root {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set tree_root [$iterm getInst]
    }
}
lassign [[$tree_root findITerm A] getAvgXY] found root_x root_y

set branch_net [odb::dbNet_create $block sram_clock_branch]
$branch_net setSigType CLOCK
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
[$branch_root findITerm A] connect $port_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation $root_x $root_y
$branch_root setPlacementStatus PLACED
foreach iterm $sram_clock_pins {
    set owner [$iterm getInst]
    $owner setDoNotTouch 0
    $iterm connect $branch_net
    $owner setDoNotTouch 1
}
detailed_placement
foreach pair $sram_gates {
    lassign $pair inst gate
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    puts [format "sram branch: %s %.1f um from its macro's clock pin" [$gate getName] \
        [um [expr {abs($gate_x - $x) + abs($gate_y - $y)}]]]
}

# TREE OF THE BRANCH
clock_tree_synthesis -clk_nets sram_clock_branch -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -apply_ndr none {*}$::env(CTS_ARGS)
detailed_placement
set branch_net [[[$block findInst sram_clock_root] findITerm Y] getNet]
set repeaters [repeat_clock_nets $branch_net $clock_slew_aim slow]
puts "clock repeaters: $repeaters on the branch"

proc sram_arrivals {corner} {
    lmap inst $::srams {clock_arrival [get_pins [$inst getName]/clk] $corner}
}

proc mean {values} {
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# DELAY CHAIN
# Stages go in between the port and the branch root one at a time, while
# the SRAM mean stays more than half a stage ahead of the target.
set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
set stages {}
set stage_delay 0.0
while {1} {
    set arrival [mean [sram_arrivals slow]]
    set short [expr {$target - $arrival}]
    puts [format "sram branch: %d delay stages, SRAM mean %.1f ps at slow, %.1f ps short of the target" \
        [llength $stages] $arrival $short]
    if {$short <= 0 || ($stages ne {} && $short < $stage_delay / 2.0) || [llength $stages] >= $sram_delay_stages_most} {
        break
    }
    set index [llength $stages]
    set stage [odb::dbInst_create $block $delay_master sram_clock_delay_$index]
    set stage_net [odb::dbNet_create $block sram_clock_chain_$index]
    $stage_net setSigType CLOCK
    set feed [[[lindex [concat $branch_root $stages] end] findITerm A] getNet]
    [[lindex [concat $branch_root $stages] end] findITerm A] disconnect
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $stage_net
    [[lindex [concat $branch_root $stages] end] findITerm A] connect $stage_net
    $stage setLocation $root_x $root_y
    $stage setPlacementStatus PLACED
    lappend stages $stage
    detailed_placement
    estimate_parasitics -placement
    set stage_delay [expr {[mean [sram_arrivals slow]] - $arrival}]
}

set branch_cells [concat [list [$branch_root getName]] [lmap stage $stages {$stage getName}]]
set_dont_touch [get_cells $branch_cells]
foreach corner $corners {
    set arrivals [sram_arrivals $corner]
    set mean_register [dict get $register_mean $corner]
    puts [format "sram branch: %s lead %.1f to %.1f ps, mean %.1f ps, register mean %.1f ps" $corner \
        [expr {$mean_register - [tcl::mathfunc::max {*}$arrivals]}] \
        [expr {$mean_register - [tcl::mathfunc::min {*}$arrivals]}] \
        [expr {$mean_register - [mean $arrivals]}] $mean_register]
}
report_corners "srams hung"

# SLEW ON THE TREE
# Every input on the clock's nets at the slow corner, register tree and
# branch apart, against the tree's slew aim.
proc report_tree_slew {stage} {
    set aim $::clock_slew_aim
    set found [dict create register {} branch {}]
    set queue [list [[$::block findBTerm clk] getNet] register]
    while {$queue ne {}} {
        set queue [lassign $queue net part]
        if {[string match sram_clock_* [$net getName]]} {
            set part branch
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            dict lappend found $part [list [clock_pin_slew $iterm slow] $name]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet] $part
                    }
                }
            }
        }
    }
    dict for {part pins} $found {
        set pins [lsort -real -decreasing -index 0 $pins]
        set over [llength [lsearch -all -inline -glob [lmap pin $pins {expr {[lindex $pin 0] > $aim ? "x" : "-"}}] x]]
        puts [format "tree slew %s: %s worst %.1f ps at slow (%s), %d of %d inputs over the aim of %s ps" \
            $stage $part {*}[lindex $pins 0] $over [llength $pins] $aim]
        foreach pin [lrange $pins 1 4] {
            if {[lindex $pin 0] > $aim} {
                puts [format "tree slew %s: %s %.1f ps (%s)" $stage $part {*}$pin]
            }
        }
    }
}
report_tree_slew "srams hung"
