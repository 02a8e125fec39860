source flow/settings.tcl
source flow/settings_backend.tcl
set pnr_dir $::env(PNR_DIR)
set_thread_count $threads

source flow/corners.tcl
read_db $pnr_dir/5_route.odb
source $rc_script

set block [ord::get_db_block]

# FILL
# Routing filled the rows already. A gap left here would break the wells and
# rails between the taps.
filler_placement $filler_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CELL COUNT
set counts [dict create L 0 SL 0 R 0 taps 0 fillers 0 macros 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {$master in $filler_cells} {
        dict incr counts fillers
    } elseif {$master eq $tap_master} {
        dict incr counts taps
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        dict incr counts $flavor
    }
}
dict with counts {
    set logic [expr {$L + $SL + $R}]
    puts [format "cells: %d logic (LVT %d, SLVT %d or %.1f%%, RVT %d), %d taps, %d fillers, %d macros" \
        $logic $L $SL [expr {100.0 * $SL / $logic}] $R $taps $fillers $macros]
}

# SAVE
# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog -remove_cells $netlist_removed_cells $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final_physical.v

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same file.
# The SPEF goes in again after the constraints, whose output loads it would
# otherwise miss.
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/6_final.spef
}
read_layout_constraints 1
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/6_final.spef
}

# TIMING
report_corners final
report_clock_spread final
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $pnr_dir/6_final_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $pnr_dir/6_final_${corner}_hold.rpt
}
report_design_area

# GDS
exec klayout -zz -rd def_file=$pnr_dir/6_final.def -rd tech_file=$klayout_tech \
    -rd cell_gds=[join $cell_gds_files] -rd allow_empty=$gds_allow_empty \
    -rd gds_file=$pnr_dir/6_final.gds -r flow/stream_gds.py >@ stdout 2>@ stderr
