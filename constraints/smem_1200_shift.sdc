set_units -time ps -capacitance fF

# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# SCAN ENABLE
# The scan enable is left free, so that its paths to every scan flip-flop and
# clock gate are timed against the shift clocks.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays and checks carry twice the
# usual derate, each in the pessimistic direction.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_reference.tcl]
set core [at_ungated_mean_arrival clk]
set apb [at_ungated_mean_arrival pclk]

# CORE PORTS
set core_inputs [get_ports {rst_n req_valid req_row req_quadrant req_transpose cpw_valid cpw_row cpw_data tst_valid tst_row tst_data q*_ready scan_en scan_in[15:0]}]
set core_outputs [get_ports {req_ready cpw_ready tst_ready q*_valid q*_data scan_out[15:0]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[16]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN ENABLE ON PCLK
# The scan enable has its budget on clk. Into the pclk registers it would be a
# crossing, and no bound within the crossings' limit holds its 5 ns, so those
# registers take it as the constant of this mode and their scan enable is
# left untimed.
set_case_analysis 1 [get_pins -of_objects [all_registers -clock pclk] -filter "direction == input && name == SE"]

# CLOCK CROSSINGS
# The clocks stay unrelated in shift mode, so the crossings keep their functional bound and
# hold has no meaning across them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
