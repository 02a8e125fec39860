# Functional ECO 1 on release 1.1 (tile counters). The limits of the block
# stand unchanged; the ECO's own targets are in its configuration.
kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 instances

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
# 238.788 x 198.990 um, from 46% starting utilization at a 1.2 aspect ratio.
[[goal]]
figure = "die_area_um2"
max = 47520

# POWER AND AREA, RELEASE 1.1
# Workload power at SS with each SRAM at its assumed 3 mW, and the area of the
# logic cells, at the function, outline and targets of release 1.0.
[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "cell_area_um2"
max = 12600
