include = ["signoff/smem.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem.json"
patience = 6

[files]
synth = "build/eco2/smem/synth/smem.v"
def = "build/eco2/smem/pnr/9_eco2.def"
gds = "build/eco2/smem/pnr/9_eco2.gds"

# HAND-OFF VIEWS
# make eco2-smem-views builds them from the repaired layout, and make
# eco2-smem-views-update copies them to views/.
[[rebuilt]]
committed = "views/smem.lef"
built = "build/eco2/smem/views/smem.lef"

[[rebuilt]]
committed = "views/smem.pins"
built = "build/eco2/smem/views/smem.pins"

[[rebuilt]]
committed = "views/smem_*.lib"
built = "build/eco2/smem/views/smem_*.lib"

# FROZEN LAYOUT
# The register crossing repair starts from G3, the final layout of release 1.1,
# which make rebuilds byte for byte from the frozen flow. The cells listed
# under except drive nothing once the patch is in and are removed with it,
# as the patch report lists them (build/eco2/<configuration>/patch/report.txt).
[frozen]
start = "build/pnr/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the next-state cones of the changed registers of the register block are replaced by those of the repaired netlist, and the gates that fed only the old cones are swept"
except = [
    "_054465_", "_054466_", "_054467_", "_054468_", "_054469_", "_054470_",
    "_078429_", "_078430_", "_078431_", "_078432_", "_078433_", "_078434_",
    "_078435_", "_078436_", "_078437_", "_078438_", "_078445_", "hold32785",
    "hold32786", "hold32789", "hold32790", "hold32793", "rebuffer3716",
]

# TARGETS OF THE ECO
# No cell of the start layout moves.
[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc", "constraints/sram_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]
