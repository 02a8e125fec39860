# smem64: the 64 KB derivative of release 1.2. Eight banks of 512 rows, each
# bank two fakeram_256x128 chosen by one row-address bit, on an outline of its
# own sized by the same 46% starting utilization and 1.2 aspect ratio. Clocks,
# modes, port budgets, IR drop and layers are those of the block. Every one of
# the sixteen SRAMs is taken at the full 3 mW of the specification, although a
# bank enables one of its two SRAMs per access.
kind = "block"
kit = "asap7"
cells = 104000                     # twice the planned 52,000 instances at the deepest queue

[timing]
max_delay_ns = 0.937               # crossings settle within one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cpw_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tst_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "q*"
modes = ["func"]
input_ns = [0.0, 0.375]            # ready comes from the matrix units
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "presetn"                   # the APB reset, on pclk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"                      # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_read_tiles_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_tiles_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

# OUTLINE AT RTL FREEZE
# 291.816 x 243.000 um, from 46% starting utilization at a 1.2 aspect ratio.
[[goal]]
figure = "die_area_um2"
max = 70912

# POWER OF THE DERIVATIVE
# Workload power at SS: sixteen SRAMs at 3 mW (48 mW) and the logic power of
# release 1.2 (59.3 mW) plus 20% for the second SRAM of each bank, the read
# select and the longer wires of a die about half as large again.
[[goal]]
figure = "power_mw"
max = 120.0

# LOGIC CELL AREA OF THE DERIVATIVE
# Release 1.2's 12,547 um2 plus 7.5% for the read select (about 130 um2), the
# wider row addresses and the repeaters of the larger die (about 450 um2),
# with room for the hold cells of sixteen SRAMs.
[[goal]]
figure = "cell_area_um2"
max = 13500
