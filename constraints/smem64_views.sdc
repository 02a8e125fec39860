set_units -time ps -capacitance fF

# CLOCKS
# The timing models are written from these constraints, which follow the
# functional ones. Clock uncertainty is left to the top, which adds its own.
create_clock -name clk -period 937 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] smem_views_common.sdc]
