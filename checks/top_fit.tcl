source flow/settings.tcl

foreach variable {TOP_FIT_PART TOP_FIT_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "top_fit: $variable is not set"
    }
}
set part $::env(TOP_FIT_PART)
set out_dir $::env(TOP_FIT_DIR)
file mkdir $out_dir
set fit_corners {SS TT FF}
set route_mode [expr {[info exists ::env(TOP_FIT_ROUTE)] && $::env(TOP_FIT_ROUTE) ne "" ? $::env(TOP_FIT_ROUTE) : "global"}]
if {$route_mode ni {global detailed}} {
    error "top_fit: TOP_FIT_ROUTE must be global or detailed"
}
set top_name [expr {[info exists ::env(TOP_FIT_TOP)] && $::env(TOP_FIT_TOP) ne "" ? $::env(TOP_FIT_TOP) : $design_top}]

# SAMPLE
# The handshake and the end bits of every interface, with the clock that
# times them. Together they reach every edge of the block. A bit written
# [last] is the highest of its bus, so the sample follows the row width.
set sample {
    req  clk  {req_valid req_ready req_row[0] req_row[last] req_quadrant[1] req_transpose}
    cpw  clk  {cpw_valid cpw_ready cpw_row[0] cpw_data[0] cpw_data[1023]}
    tst  clk  {tst_valid tst_ready tst_row[last] tst_data[0] tst_data[1023]}
    q0   clk  {q0_valid q0_ready q0_data[0] q0_data[1023]}
    q1   clk  {q1_valid q1_ready q1_data[0] q1_data[1023]}
    q2   clk  {q2_valid q2_ready q2_data[0] q2_data[1023]}
    q3   clk  {q3_valid q3_ready q3_data[0] q3_data[1023]}
    rst  clk  {rst_n}
    scan clk  {scan_out[0] scan_out[15]}
    apb  pclk {presetn apb_psel apb_pwrite apb_paddr[0] apb_pwdata[0] apb_prdata[0] apb_prdata[31] apb_pready
               apb_pslverr scan_out[16]}
}
if {[info exists ::env(TOP_FIT_SAMPLE)] && [string trim $::env(TOP_FIT_SAMPLE)] ne ""} {
    set sample $::env(TOP_FIT_SAMPLE)
}
set clock_ports {clk pclk}

proc resolve_sample {names} {
    set last [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            if {![dict exists $last $base] || $index > [dict get $last $base]} {
                dict set last $base $index
            }
        }
    }
    set resolved {}
    foreach {interface clock ports} $::sample {
        set ports [lmap port $ports {
            if {[regexp {^(.*)\[last\]$} $port -> base] && [dict exists $last $base]} {
                set port "$base\[[dict get $last $base]\]"
            }
            set port
        }]
        lappend resolved $interface $clock $ports
    }
    set ::sample $resolved
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Whether the routed wires of a net touch every pin of it
proc wire_reaches {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set boxes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [[odb::dbWirePathShape_shape_get $shape] getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    foreach pin $pins {
        set touched 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 <= [$pin xMax] && [$pin xMin] <= $x2 && $y1 <= [$pin yMax] && [$pin yMin] <= $y2} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            return 0
        }
    }
    return 1
}

proc read_arcs {path} {
    set arcs [dict create]
    if {![file exists $path]} {
        return $arcs
    }
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] corner interface port kind value
        dict set arcs [list $corner $interface $port $kind] $value
    }
    close $channel
    return $arcs
}

# PORT ARCS
# Each port is timed from or to its clock at the clock port, with no delay
# outside: setup and hold of an input are the period less its late slack and
# the negative early slack, and an output gives its late and early arrival.
proc time_ports {path} {
    set lines {}
    foreach {interface clock ports} $::sample {
        set period [get_property [get_clocks $clock] period]
        foreach port_name $ports {
            set port [get_ports $port_name]
            foreach corner $::fit_corners {
                if {[get_property $port direction] eq "input"} {
                    set checks [list setup max -from $port hold min -from $port]
                } else {
                    set checks [list out_late max -to $port out_early min -to $port]
                }
                foreach {kind delay option object} $checks {
                    set ends [find_timing_paths $option $object -path_delay $delay -scenes $corner]
                    if {[llength $ends] == 0} {
                        fail "$port_name has no $kind arc at $corner"
                        continue
                    }
                    set end [lindex $ends 0]
                    switch $kind {
                        setup {set value [expr {$period - [get_property $end slack]}]}
                        hold {set value [expr {-[get_property $end slack]}]}
                        default {set value [get_property $end arrival]}
                    }
                    lappend lines [join [list $corner $interface $port_name $kind [format %.2f $value]] \t]
                }
            }
        }
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc port_constraints {} {
    foreach {interface clock ports} $::sample {
        foreach port_name $ports {
            set port [get_ports $port_name]
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock $port
            } else {
                set_output_delay 0 -clock $clock $port
                set_load 5 $port
            }
        }
    }
}

switch $part {
    block {
        # BLOCK ALONE
        # The routed block with its own parasitics, under the constraints that
        # its models were written from.
        set_thread_count $::env(TOP_FIT_THREADS)
        define_corners {*}$fit_corners
        foreach corner $fit_corners {
            foreach lib $liberty_files {
                read_liberty -corner $corner [string map [list _${lib_corner}_ _${corner}_] $lib]
            }
        }
        read_db $::env(VIEWS_SOURCE).odb
        read_sdc $::env(TOP_FIT_SDC)
        resolve_sample [lmap port [get_ports *] {get_full_name $port}]
        set_propagated_clock [all_clocks]
        port_constraints
        foreach corner $fit_corners {
            read_spef -corner $corner $::env(VIEWS_SOURCE).spef
        }
        time_ports $out_dir/block.tsv
    }
    top {
        # TOP OUTLINE
        set_thread_count $::env(TOP_FIT_THREADS)
        set orient $::env(TOP_FIT_ORIENT)
        file delete $out_dir/top_$orient.tsv $out_dir/top_$orient.failed
        set views_dir $::env(VIEWS_DIR)
        set tech_dir $::env(TECH_DIR)
        define_corners {*}$fit_corners
        read_lef $tech_dir/asap7_7m.lef
        foreach lef [lrange $cell_lefs 0 end-1] {
            read_lef $lef
        }
        read_lef $::env(TOP_FIT_LEF)
        foreach corner $fit_corners {
            read_liberty -corner $corner $views_dir/${top_name}_$corner.lib
        }

        set master [[ord::get_db] findMaster $top_name]
        if {$master eq "NULL"} {
            error "top_fit: the abstract defines no $top_name"
        }
        set pin_count [llength [$master getMTerms]]
        puts "top_fit: abstract of $top_name with $pin_count pins"
        if {$pin_count == 0} {
            fail "the abstract has no pins"
        }
        set lef_pins [lsort [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]]
        resolve_sample $lef_pins

        set channel [open $out_dir/top_$orient.v w]
        puts $channel "module ${top_name}_top ();\n  $top_name u_block ();\nendmodule"
        close $channel
        read_verilog $out_dir/top_$orient.v
        link_design ${top_name}_top

        # MODELS OF EVERY CORNER
        # A model that lacks an arc would borrow it from the model read first,
        # so each corner's library is searched on its own. An input needs a
        # setup and a hold check from its clock, an output an arc from it.
        foreach corner $fit_corners {
            set lib_cell [get_lib_cells ${top_name}_$corner/$top_name]
            set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_property $pin name}]]
            if {$lib_pins ne $lef_pins} {
                set missing {}
                foreach name $lib_pins {
                    if {$name ni $lef_pins} {
                        lappend missing $name
                    }
                }
                fail "the abstract and the $corner model differ in their pins, missing from the abstract: [lrange $missing 0 4]"
            }

            set arc_counts [dict create]
            foreach arc_set [get_timing_edges -of_objects $lib_cell] {
                dict incr arc_counts [join [lrange [get_property $arc_set name] 1 end]]
            }
            foreach {interface clock ports} $sample {
                foreach port_name $ports {
                    set mterm [$master findMTerm $port_name]
                    if {$mterm eq "NULL"} {
                        continue
                    }
                    set needed [expr {[$mterm getIoType] eq "INPUT" ? 2 : 1}]
                    set found 0
                    if {[dict exists $arc_counts "$clock -> $port_name"]} {
                        set found [dict get $arc_counts "$clock -> $port_name"]
                    }
                    if {$found < $needed} {
                        fail "$port_name has $found of $needed arcs from $clock in the $corner model"
                    }
                }
            }
        }

        # The margin is a whole number of sites, rows and track pitches, and
        # the block goes exactly there in every orientation.
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set margin 8.64
        set top_width [expr {double([$master getWidth]) / $dbu + 2 * $margin}]
        set top_height [expr {double([$master getHeight]) / $dbu + 2 * $margin}]
        initialize_floorplan -site $site -die_area [list 0 0 $top_width $top_height] \
            -core_area [list 0 0 $top_width $top_height]
        source $tech_dir/make_tracks.tcl
        place_macro -macro_name u_block -location [list $margin $margin] -orientation $orient -exact

        set block [ord::get_db_block]
        set inst [$block findInst u_block]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "top_fit: %s placed %s at %.3f %.3f to %.3f %.3f in a %.3f x %.3f outline" $top_name $orient \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $top_width $top_height]

        # TRACKS
        # Every signal pin of the abstract is held to the top's tracks of its
        # layer. The shift of the block that would bring each pin layer onto
        # its tracks is given too, so an orientation that no placement can
        # serve shows as such.
        set residues [dict create]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set grid [$block findTrackGrid $layer]
            set pin_box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$grid getGridPatternY 0] origin lines step
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set axis y
            } else {
                lassign [$grid getGridPatternX 0] origin lines step
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set axis x
            }
            dict incr residues [list $axis [$layer getName] $step [expr {($centre - $origin) % $step}]]
        }
        set nm [expr {1000.0 / $dbu}]
        set off_track 0
        foreach axis {x y} {
            set needs {}
            foreach layer [lsort -unique [lmap key [dict keys $residues] {expr {[lindex $key 0] eq $axis ? [lindex $key 1] : [continue]}}]] {
                set total 0
                set on 0
                set shifts {}
                dict for {key count} $residues {
                    lassign $key key_axis name pitch residue
                    if {$name ne $layer} {
                        continue
                    }
                    set step $pitch
                    incr total $count
                    if {$residue == 0} {
                        incr on $count
                    }
                    lappend shifts [expr {($step - $residue) % $step}]
                }
                incr off_track [expr {$total - $on}]
                set shifts [lsort -unique -integer $shifts]
                if {[llength $shifts] == 1} {
                    lappend needs [list $layer $step [lindex $shifts 0]]
                    set remedy [format "a shift of %g nm in %s (mod %g nm) puts all on track" \
                        [expr {[lindex $shifts 0] * $nm}] $axis [expr {$step * $nm}]]
                } else {
                    lappend needs [list $layer $step {}]
                    set remedy "no single shift puts all on track"
                }
                puts [format "top_fit: %s %s pins: %d of %d on the top's tracks, %s" $orient $layer $on $total $remedy]
            }
            if {[llength $needs] > 1} {
                set period 1
                foreach need $needs {
                    set step [lindex $need 1]
                    set a $period
                    set b $step
                    while {$b != 0} {
                        lassign [list $b [expr {$a % $b}]] a b
                    }
                    set period [expr {$period / $a * $step}]
                }
                set common {}
                if {[lsearch -exact [lmap need $needs {lindex $need 2}] {}] < 0} {
                    for {set shift 0} {$shift < $period && $common eq {}} {incr shift} {
                        set fits 1
                        foreach need $needs {
                            lassign $need layer step wanted
                            if {$shift % $step != $wanted} {
                                set fits 0
                            }
                        }
                        if {$fits} {
                            set common $shift
                        }
                    }
                }
                set names [join [lmap need $needs {lindex $need 0}] " and "]
                if {$common eq {}} {
                    puts "top_fit: $orient no shift in $axis puts the $names pins on track together"
                } else {
                    puts [format "top_fit: %s a shift of %g nm in %s puts the %s pins on track together" $orient [expr {$common * $nm}] $axis $names]
                }
            }
        }
        if {$route_mode eq "detailed" && $off_track > 0} {
            fail "$off_track signal pins off the top's tracks in $orient"
        }

        # PORTS
        # Each sampled pin gets a port of the same name on the outline
        # straight out from it, on the pin's layer.
        set sample_nets {}
        set pin_length 0.4
        set port_names $clock_ports
        foreach {interface clock ports} $sample {
            lappend port_names {*}$ports
        }
        foreach port_name $port_names {
            set iterm [$inst findITerm $port_name]
            if {$iterm eq "NULL"} {
                fail "$port_name: no such pin in the abstract"
                continue
            }
            set mterm [$iterm getMTerm]
            set net [odb::dbNet_create $block $port_name]
            set bterm [odb::dbBTerm_create $net $port_name]
            $bterm setIoType [$mterm getIoType]
            $iterm connect $net
            lappend sample_nets $net

            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
            set width [expr {double([$layer getWidth]) / $dbu}]
            if {[$pin_box yMax] == [$box yMax]} {
                set location [list $x [expr {$top_height - $pin_length / 2}]]
                set size [list $width $pin_length]
            } elseif {[$pin_box yMin] == [$box yMin]} {
                set location [list $x [expr {$pin_length / 2}]]
                set size [list $width $pin_length]
            } elseif {[$pin_box xMax] == [$box xMax]} {
                set location [list [expr {$top_width - $pin_length / 2}] $y]
                set size [list $pin_length $width]
            } elseif {[$pin_box xMin] == [$box xMin]} {
                set location [list [expr {$pin_length / 2}] $y]
                set size [list $pin_length $width]
            } else {
                fail "$port_name: the pin is not on an edge of the block"
                continue
            }
            place_pin -pin_name $port_name -layer [$layer getName] -location $location -pin_size $size
        }

        # GLOBAL ROUTE
        source $tech_dir/setRC.tcl
        set_routing_layers -signal $min_routing_layer-$max_routing_layer
        global_route
        set unreached {}
        foreach net $sample_nets {
            if {[llength [$net getGuides]] == 0} {
                lappend unreached [$net getName]
            }
        }
        if {$unreached ne {}} {
            fail "[llength $unreached] sampled pins have no global route, first [lrange $unreached 0 4]"
        }
        puts "top_fit: [expr {[llength $sample_nets] - [llength $unreached]}] of [llength $sample_nets] sampled pins reached by global route"

        # DETAILED ROUTE
        # A sampled net is clean when its wires touch both its pins and the
        # router leaves no violation.
        if {$route_mode eq "detailed" && $unreached eq {}} {
            set drc_file $out_dir/route_$orient.drc
            file delete $drc_file
            if {[catch {detailed_route -output_drc $drc_file -verbose 0} message]} {
                fail "detailed route in $orient stopped: $message"
            } else {
                set violations 0
                if {[file exists $drc_file]} {
                    set channel [open $drc_file r]
                    set violations [regexp -all -line {^\s*violation type} [read $channel]]
                    close $channel
                }
                set open {}
                foreach net $sample_nets {
                    if {![wire_reaches $net]} {
                        lappend open [$net getName]
                    }
                }
                puts "top_fit: $orient detailed route, [expr {[llength $sample_nets] - [llength $open]}] of [llength $sample_nets] sampled nets connected, $violations violations"
                if {$violations > 0} {
                    fail "$violations routing violations in $orient, see $drc_file"
                }
                if {$open ne {}} {
                    fail "[llength $open] sampled nets open in $orient after detailed route, first [lrange $open 0 4]"
                }
            }
        }

        # TIMING
        estimate_parasitics -global_routing
        create_clock -name clk -period 937 [get_ports clk]
        create_clock -name pclk -period 10000 [get_ports pclk]
        set_propagated_clock [all_clocks]

        # The models' checks hold the block's derates, but their delay arcs
        # are written underated, for the top to derate as its own cells.
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -early -net_delay 0.95
        set_timing_derate -late -cell_delay 1.05
        set_timing_derate -late -net_delay 1.05
        if {[llength $failures] == 0} {
            port_constraints
            time_ports $out_dir/top_$orient.tsv
        }
    }
    compare {
        # COMPARISON
        # A difference is the top's value less the block's, in ps. The tables
        # give the worst port of every interface (or of all), arc and corner,
        # and the range of the differences among its ports.
        set tolerance $::env(TOP_FIT_TOLERANCE)
        set orients $::env(TOP_FIT_ORIENTS)
        set block_arcs [read_arcs $out_dir/block.tsv]
        if {[dict size $block_arcs] == 0} {
            fail "no arcs of the block alone in $out_dir/block.tsv"
        }
        set top_arcs [dict create]
        set timed {}
        foreach orient $orients {
            set arcs [read_arcs $out_dir/top_$orient.tsv]
            if {[dict size $arcs] == 0} {
                set cause "its part failed"
                if {[file exists $out_dir/top_$orient.failed]} {
                    set channel [open $out_dir/top_$orient.failed r]
                    set cause [gets $channel]
                    close $channel
                }
                fail "no arcs at the top in $orient: $cause"
                continue
            }
            dict set top_arcs $orient $arcs
            lappend timed $orient
        }
        set orients $timed

        set rows [dict create]
        set largest 0.0
        dict for {key value} $block_arcs {
            lassign $key corner interface port kind
            set worst [expr {$kind eq "out_early" ? "min" : "max"}]
            set values [list block $value]
            set diffs {}
            foreach orient $orients {
                if {![dict exists $top_arcs $orient $key]} {
                    fail "$port $kind at $corner: no arc at the top in $orient"
                    continue
                }
                set top_value [dict get $top_arcs $orient $key]
                lappend values $orient $top_value
                set diff [expr {$top_value - $value}]
                lappend diffs $diff
                set largest [expr {max($largest, abs($diff))}]
                if {abs($diff) > $tolerance} {
                    fail [format "%s %s at %s: %.2f ps at the top in %s, %.2f ps in the block" \
                        $port $kind $corner $top_value $orient $value]
                }
            }

            # One row by interface, arc and corner, and one by arc and corner
            foreach row [list [list $corner $interface $kind] [list $corner all $kind]] {
                foreach {column number} $values {
                    if {![dict exists $rows $row $column]} {
                        dict set rows $row $column $number
                    } else {
                        dict set rows $row $column [tcl::mathfunc::$worst [dict get $rows $row $column] $number]
                    }
                }
                foreach diff $diffs {
                    foreach {column bound} {low min high max} {
                        if {![dict exists $rows $row $column]} {
                            dict set rows $row $column $diff
                        } else {
                            dict set rows $row $column [tcl::mathfunc::$bound [dict get $rows $row $column] $diff]
                        }
                    }
                }
            }
        }

        set header [format "%-6s %-9s %-9s %8s%s %17s" corner interface arc block \
            [join [lmap orient $orients {format " %8s" $orient}] {}] difference]
        set detail [list $header]
        set summary [list $header]
        foreach corner $fit_corners {
            dict for {row entry} $rows {
                if {[lindex $row 0] ne $corner || ![dict exists $entry low]} {
                    continue
                }
                set line [format "%-6s %-9s %-9s %8.2f%s %+8.2f %+8.2f" {*}$row [dict get $entry block] \
                    [join [lmap orient $orients {format " %8.2f" [dict get $entry $orient]}] {}] \
                    [dict get $entry low] [dict get $entry high]]
                if {[lindex $row 1] eq "all"} {
                    lappend summary $line
                } else {
                    lappend detail $line
                }
            }
        }
        foreach {name lines} [list arcs $detail summary $summary] {
            set channel [open $out_dir/$name.txt w]
            puts $channel [join $lines \n]
            close $channel
        }

        set ports [llength [lsort -unique [lmap key [dict keys $block_arcs] {lindex $key 2}]]]
        if {[llength $failures] == 0} {
            puts [format "CHECK top_fit PASS %d ports in %s at %s, largest difference %.2f ps (tolerance %s)" \
                $ports [join $orients {, }] [join $fit_corners {, }] $largest $tolerance]
        } else {
            puts "CHECK top_fit FAIL [llength $failures] faults, first: [lindex $failures 0]"
        }
    }
    default {
        error "top_fit: TOP_FIT_PART must be block, top or compare"
    }
}

if {[llength $failures] > 0} {
    if {$part eq "top"} {
        set channel [open $out_dir/top_$orient.failed w]
        puts $channel [join $failures \n]
        close $channel
    }
    if {$part ne "compare"} {
        puts "CHECK top_fit FAIL [llength $failures] faults in the $part part, first: [lindex $failures 0]"
    }
    exit 1
}
