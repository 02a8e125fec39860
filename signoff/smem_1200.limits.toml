# Speed grade 1200 of release 1.3: the block of release 1.2 at 1.2 GHz, one
# sixth of a 7.2 Gb/s memory pin rate, on the same outline and pins. Port
# budgets keep the fraction of the period that the specification gives them
# at 937 ps (requests and copy writes 44.8%, tile stores and quadrant returns
# 40.0%); the APB reset keeps the APB budget. Each SRAM's assumed power scales
# with the clock, at the same energy per access (3 mW x 937 / 833 = 3.375 mW,
# taken as 3.4 mW).
kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 instances

[timing]
max_delay_ns = 0.833               # crossings settle within one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cpw_*"
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tst_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "q*"
modes = ["func"]
input_ns = [0.0, 0.333]            # ready comes from the matrix units
output_ns = [0.0, 0.333]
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
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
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
macro_mw.fakeram_256x128 = 3.4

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
# 238.788 x 198.990 um, from 46% starting utilization at a 1.2 aspect ratio.
[[goal]]
figure = "die_area_um2"
max = 47520

# POWER OF THE SPEED GRADE
# Workload power at SS with each SRAM at its assumed 3.4 mW: the energy per
# core cycle of the bar of release 1.1 (85.0 mW at 937 ps, 79.6 pJ) plus 5%,
# at 833 ps.
[[goal]]
figure = "power_mw"
max = 100.0

# LOGIC CELL AREA OF THE SPEED GRADE
# Release 1.2's 12,547 um2 plus 7.5% for the sizing and buffering that an 11%
# shorter period calls for, inside the same outline.
[[goal]]
figure = "cell_area_um2"
max = 13500
