# SCAN ENABLE
set_case_analysis 0 [get_ports scan_en]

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

# PORT LOAD
# No port gets a driving cell, because a model writer can count the clock
# port's driver into every arc. No port gets a budget either: the model takes
# its checks and arcs from the ports themselves.
set_load 5 [all_outputs]

# The clock crossings lie inside the block and have no bearing on the port
# arcs, so their exceptions are left out. The model writer would keep only
# their -from part.
