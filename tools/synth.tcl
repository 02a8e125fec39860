set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units (ps and fF).
read_liberty {*}$::env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, no scan flop has an asynchronous reset, and the layout flow
# places the scan flops. The rest follows the platform.
set_dont_use {DFFHQx4_* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# DESIGN
set top $::env(SYNTH_TOP)
read_rtl -top $top -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH) {*}$::env(SYNTH_FILES)

# Registers keep their names and their stored polarity, so that the netlist pairs with the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# CONSTRAINTS
set constraints $::env(SYNTH_SDC)
read_sdc -read_dir /opt/signoff $constraints

# A gate that the RTL places must stay even where its enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $clock_gates]} {
    error "no clock gate found in $top"
}
set_dont_touch $clock_gates

# Sign-off counts the port budgets from the registers' clock, so the clocks stay ideal here
# rather than having the estimated tree added at the ports. The late derate goes 5% above the
# layout's to leave room for placement.
set_clock_latency 0 [all_clocks]
set_timing_derate -late 1.10

# BUILD
set out $::env(SYNTH_DIR)
synthesize -stages $out/stages

# REPORTS
# The constraints are read again as written, so the reports time the netlist against them.
unset_timing_derate
read_sdc -read_dir /opt/signoff $constraints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set vt_counts [dict create L 0 SL 0 R 0 other 0]
set total 0
foreach cell [get_cells *] {
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> vt]} {
        set vt other
    }
    dict incr vt_counts $vt
    incr total
}
set report [open $out/vt.txt w]
puts $report [format "%-6s %8s %7s" vt cells share]
dict for {vt count} $vt_counts {
    puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

# NETLIST
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
