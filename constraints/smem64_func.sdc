set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# SCAN ENABLE
# Functional mode holds the scan enable low. The layout flow sets ::scan_en_free to 1 and
# leaves the pin timed instead, so that the shift paths get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it carries twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Before the clock tree is built
# this is the bare clock, and after it the pin of an ungated register nearest the mean.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_reference.tcl]
set core [at_ungated_mean_arrival clk]
set apb [at_ungated_mean_arrival pclk]

# RESETS
set_input_delay {*}$core -max 420 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 5000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# TILE READS
set req_inputs [get_ports {req_valid req_row req_quadrant req_transpose}]
set_input_delay {*}$core -max 420 $req_inputs
set_input_delay {*}$core -min 0 $req_inputs
set_output_delay {*}$core -max 420 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# COPY-ENGINE WRITES
set cpw_inputs [get_ports {cpw_valid cpw_row cpw_data}]
set_input_delay {*}$core -max 420 $cpw_inputs
set_input_delay {*}$core -min 0 $cpw_inputs
set_output_delay {*}$core -max 420 [get_ports cpw_ready]
set_output_delay {*}$core -min 0 [get_ports cpw_ready]

# TILE STORES
set tst_inputs [get_ports {tst_valid tst_row tst_data}]
set_input_delay {*}$core -max 375 $tst_inputs
set_input_delay {*}$core -min 0 $tst_inputs
set_output_delay {*}$core -max 375 [get_ports tst_ready]
set_output_delay {*}$core -min 0 [get_ports tst_ready]

# QUADRANT RETURNS
set_input_delay {*}$core -max 375 [get_ports q*_ready]
set_input_delay {*}$core -min 0 [get_ports q*_ready]
set return_outputs [get_ports {q*_valid q*_data}]
set_output_delay {*}$core -max 375 $return_outputs
set_output_delay {*}$core -min 0 $return_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# Chains 0 to 15 shift on clk and chain 16 on pclk. The outputs are tied low until the
# chains are stitched.
set_input_delay {*}$core -max 420 [get_ports {scan_en scan_in[15:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[15:0]}]
set_output_delay {*}$core -max 420 [get_ports {scan_out[15:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[15:0]}]
set_input_delay {*}$apb -max 420 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 420 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# The register handshake between clk and pclk is asynchronous. A data path across it must
# settle within one core period, and hold has no meaning between unrelated edges.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
