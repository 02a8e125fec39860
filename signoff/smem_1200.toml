include = ["signoff/smem_1200.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem_1200.json"
patience = 6

[files]
synth = "build/eco2/smem_1200/synth/smem.v"
def = "build/eco2/smem_1200/pnr/9_eco2.def"
gds = "build/eco2/smem_1200/pnr/9_eco2.gds"

# HAND-OFF VIEWS
# The grade stands in the slot of 1.1 and 1.2, so its abstract and pin order
# must equal theirs. Its timing models are its own (make
# eco2-smem_1200-views, then make eco2-smem_1200-views-update).
[[rebuilt]]
committed = "views/smem.lef"
built = "build/eco2/smem_1200/views/smem.lef"

[[rebuilt]]
committed = "views/smem.pins"
built = "build/eco2/smem_1200/views/smem.pins"

[[rebuilt]]
committed = "views/g1200/smem_*.lib"
built = "build/eco2/smem_1200/views/smem_*.lib"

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

# FROZEN LAYOUT
# The register crossing repair starts from H6, the final layout of speed grade 1200,
# which make rebuilds byte for byte from the frozen flow. The cells listed
# under except drive nothing once the patch is in and are removed with it,
# as the patch report lists them (build/eco2/<configuration>/patch/report.txt).
[frozen]
start = "build/g1200/pnr/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the next-state cones of the changed registers of the register block are replaced by those of the repaired netlist, and the gates that fed only the old cones are swept"
except = [
    "_053553_", "_054417_", "_054418_", "_054419_", "_054420_", "_054421_",
    "_054422_", "_054423_", "_076964_", "_076965_", "_076966_", "_076967_",
    "_076968_", "_076969_", "_076970_", "_076971_", "_076972_", "_076973_",
    "_076974_", "_076975_", "_076983_", "hold28673", "hold28674", "hold28675",
    "hold28676", "hold28677", "hold28678", "rebuffer16272", "rebuffer24674",
]

# TARGETS OF THE ECO
# No cell of the start layout moves.
[[goal]]
figure = "cells_moved"
max = 0

# MODES
# Scan shifts at 10 ns as in the block, and the crossings keep the grade's
# bound of one core period in both modes.
[[mode]]
name = "func"
sdc = ["constraints/smem_1200_func.sdc", "constraints/sram_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_1200_shift.sdc"]
