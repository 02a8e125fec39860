include = ["signoff/smem_eco1.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem_eco1.json"
patience = 6

[files]
synth = "build/eco2/smem_eco1/synth/smem.v"
def = "build/eco2/smem_eco1/pnr/9_eco2.def"
gds = "build/eco2/smem_eco1/pnr/9_eco2.gds"

# HAND-OFF VIEWS
# The abstract and pin order of 1.1 stand for 1.2 unchanged. The timing models
# are those of the repaired layout (make eco2-smem_eco1-views, then make
# eco2-smem_eco1-views-update).
[[rebuilt]]
committed = "views/smem.lef"
built = "build/eco2/smem_eco1/views/smem.lef"

[[rebuilt]]
committed = "views/smem.pins"
built = "build/eco2/smem_eco1/views/smem.pins"

[[rebuilt]]
committed = "views/eco1/smem_*.lib"
built = "build/eco2/smem_eco1/views/smem_*.lib"

# FROZEN LAYOUT
# The register crossing repair starts from E8, the final layout of release 1.2,
# which make rebuilds byte for byte from the frozen flow. The cells listed
# under except drive nothing once the patch is in and are removed with it,
# as the patch report lists them (build/eco2/<configuration>/patch/report.txt).
[frozen]
start = "build/eco1/pnr/8_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the next-state cones of the changed registers of the register block are replaced by those of the repaired netlist, and the gates that fed only the old cones are swept"
except = [
    "_078433_", "_078437_", "eco1_054461", "eco1_054462", "eco1_054463", "eco1_054464",
    "eco1_054465", "eco1_054466", "eco1_054467", "eco1_077677", "eco1_077678", "eco1_077679",
    "eco1_077680", "eco1_077681", "eco1_077685", "eco1_077686", "eco1_077687", "eco1_077688",
    "eco1_077696", "hold33277", "hold33278", "hold33279", "hold33280", "hold33281",
    "hold33282", "rebuffer3716",
]

# TARGETS OF THE ECO
# The bounds of the tile-counter ECO, twice the estimate of the plan's section
# on release 1.2, also bound the repair, and no cell of the start moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 440

[[goal]]
figure = "nets_rerouted"
max = 3000

# MARGINS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc", "constraints/sram_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]
