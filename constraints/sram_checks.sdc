# SRAM CHECKS
# The SRAM has only a typical view, so its setup and hold checks carry twice
# the usual derate, as its delays do, each in the pessimistic direction. The
# functional constraints of each configuration are inputs of its frozen
# layout, so the sign-off and the layout's repair read this file after them.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
