# LIBRARIES BY CORNER
define_corners {*}$corners
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach corner $corners {
    foreach lib [set ${corner}_liberty_files] {
        read_liberty -corner $corner $lib
    }
}

# SLACK BY CORNER
proc report_corners {stage} {
    foreach corner $::corners {
        puts [format "timing %s: %s (%s) setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $stage $corner [dict get $::corner_tags $corner] \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# CLOCK ARRIVAL
# Mean of the early and late arrival of a rising clk edge at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk edge reaches [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Spread of the register latencies around their mean, and how far each SRAM
# is clocked ahead of that mean.
proc report_clock_spread {stage} {
    set srams [get_cells -filter "ref_name == $::sram_master" *]
    foreach corner $::corners {
        set mean [mean_clock_arrival clk $corner]
        set early 1e9
        set late -1e9
        foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
                continue
            }
            set arrival [clock_arrival $pin $corner]
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        }
        set leads [lmap sram $srams {expr {$mean - [clock_arrival [get_pins [get_full_name $sram]/clk] $corner]}}]
        puts [format "latency %s: %s register latency %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from it; SRAMs %.1f to %.1f ps ahead" \
            $stage $corner $early $late $mean [expr {max($late - $mean, $mean - $early)}] \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}

# CONSTRAINTS IN THE LAYOUT
# With the tree built, port budgets count from the register nearest the mean
# arrival, so the constraints are read once the parasitics that decide it are
# in. A budget with a reference pin cannot be replaced, so a session reads
# them at most once with the tree built.
# The scan enable stays timed, so that shift paths get hold repair. Its
# functional budget cannot reach every scan flop and would only buy buffers,
# so its setup is left to the shift mode's 10 ns.
proc read_layout_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    set ::scan_en_free 1
    uplevel #0 {source flow/read_constraints.tcl}
    set_false_path -setup -from [get_ports $::scan_enable_port]
}
