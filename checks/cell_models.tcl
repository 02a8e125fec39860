source flow/settings.tcl

foreach variable {NETLIST MODELS OUT_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "models: $variable is not set"
    }
}
set flop_delay [expr {[info exists ::env(FLOP_DELAY)] ? $::env(FLOP_DELAY) : 0.02}]

# CELLS OF THE NETLIST
set masters [dict create]
set scan_flops 0
set channel [open $::env(NETLIST) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} $line match master]} {
        dict incr masters $master
        if {[string match "${scan_flop_prefix}*" $master]} {
            incr scan_flops
        }
    }
}
close $channel
if {[dict size $masters] == 0} {
    error "models: no ASAP7 cell in $::env(NETLIST)"
}

# KIT MODELS
# The kit models only RVT cells. The other flavours share their function, so
# each cell the netlist uses is copied under its own name.
set modules [dict create]
set primitives [dict create]
foreach path [lsort [glob $::env(MODELS)/asap7sc7p5t_*_RVT_*.v]] {
    set channel [open $path r]
    set name {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^(module|primitive)\s+(\w+)} $line match kind name]} {
            set block {}
        }
        if {$name eq {}} {
            continue
        }
        append block $line \n
        if {$line eq "endmodule"} {
            dict set modules $name $block
            set name {}
        } elseif {$line eq "endprimitive"} {
            dict set primitives $name $block
            set name {}
        }
    }
    close $channel
}

# The timing part of each model is dropped, and the delayed copies of the
# inputs, which its checks would drive, follow the pins. Flop outputs get a
# small delay: the clock tree and gates run in zero time, and without it a
# flop behind more gates would catch its neighbour's new bit.
set out [open $::env(OUT_DIR)/cells.v w]
puts $out "`timescale 1ns/10ps"
dict for {name block} $primitives {
    puts $out [string trim $block]
}
set missing {}
foreach master [lsort [dict keys $masters]] {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_R} kit_name
    if {![dict exists $modules $kit_name]} {
        lappend missing $master
        continue
    }
    set block [dict get $modules $kit_name]
    set first [string first "// Timing" $block]
    if {$first < 0} {
        set first [string first "specify" $block]
    }
    set last [string first "endspecify" $block]
    if {$first >= 0 && $last > $first} {
        set block [string replace $block $first [expr {$last + [string length endspecify] - 1}]]
    }
    set inputs {}
    foreach {match names} [regexp -all -inline -line {^\s*input\s+([^;]*);} $block] {
        lappend inputs {*}[regexp -all -inline {\w+} $names]
    }
    set follow {}
    foreach pin $inputs {
        if {[regexp "\\mdelayed_$pin\\M" $block]} {
            append follow "\tassign delayed_$pin = $pin;\n"
        }
    }
    regsub {\nendmodule} $block "\n${follow}endmodule" block
    if {[regexp {altos_dff} $block]} {
        regsub -all {\mbuf\s*\((Q|QN),} $block "buf #($flop_delay) (\\1," block
    }
    regsub {module\s+\w+} $block "module $master" block
    puts $out [string trim $block]
}
close $out
if {$missing ne {}} {
    error "models: no kit model for [join $missing {, }]"
}

puts "models: [dict size $masters] cell types of $::env(NETLIST)"

# CHAINS
# The list gives each chain's header and then its flops in shift order.
if {![info exists ::env(CHAINS)] || $::env(CHAINS) eq ""} {
    exit 0
}
set lengths {}
set clocks {}
set listed 0
set channel [open $::env(CHAINS) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s} $line match index clock length]} {
        if {$index != [llength $lengths]} {
            error "scan: chain $index is out of order in $::env(CHAINS)"
        }
        lappend lengths $length
        lappend clocks $clock
        set counted($index) 0
    } elseif {[string trim $line] ne ""} {
        if {$lengths eq {}} {
            error "scan: flop before the first chain in $::env(CHAINS)"
        }
        incr counted([expr {[llength $lengths] - 1}])
        incr listed
    }
}
close $channel

set expected [expr {$core_chains + 1}]
if {[llength $lengths] != $expected} {
    error "scan: [llength $lengths] chains listed, $expected expected"
}
for {set index 0} {$index < [llength $lengths]} {incr index} {
    if {$counted($index) != [lindex $lengths $index]} {
        error "scan: chain $index lists $counted($index) flops under a header of [lindex $lengths $index]"
    }
}
if {$listed != $scan_flops} {
    error "scan: the chains hold $listed flops, the netlist has $scan_flops"
}

set out [open $::env(OUT_DIR)/chains.svh w]
puts $out "localparam int CHAIN_COUNT = [llength $lengths];"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "localparam string CHAIN_CLOCK \[CHAIN_COUNT\] = '{\"[join $clocks {", "}]\"};"
close $out

puts "scan: [llength $lengths] chains of $listed flops, as many as the netlist has"
