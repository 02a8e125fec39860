include = ["signoff/smem64.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem64.json"
patience = 8

[files]
synth = "build/eco2/smem64/synth/smem64.v"
def = "build/eco2/smem64/pnr/9_eco2.def"
gds = "build/eco2/smem64/pnr/9_eco2.gds"

# FROZEN LAYOUT
# The register crossing repair starts from K13, the derivative's closure
# layout, which make rebuilds byte for byte from the frozen flow. The cells listed
# under except drive nothing once the patch is in and are removed with it,
# as the patch report lists them (build/eco2/<configuration>/patch/report.txt).
[frozen]
start = "build/smem64/pnr/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the next-state cones of the changed registers of the register block are replaced by those of the repaired netlist, and the gates that fed only the old cones are swept"
except = [
    "_052658_", "_053189_", "_053190_", "_053191_", "_053192_", "_053193_",
    "_053194_", "_053195_", "_076378_", "_076379_", "_076380_", "_076381_",
    "_076382_", "_076383_", "_076384_", "_076386_", "_076387_", "_076388_",
    "_076389_", "_076395_", "hold41699", "hold41700", "hold41701", "hold44221",
    "hold44223", "hold44225", "rebuffer24499", "rebuffer24500", "rebuffer4867",
]

# TARGETS OF THE ECO
# No cell of the start layout moves.
[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem64_func.sdc", "constraints/sram_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem64_shift.sdc"]

# HAND-OFF VIEWS
# The derivative's own abstract, pin order and timing models (make
# eco2-smem64-views, then make eco2-smem64-views-update).
[[rebuilt]]
committed = "views/smem64/smem64.lef"
built = "build/eco2/smem64/views/smem64.lef"

[[rebuilt]]
committed = "views/smem64/smem64.pins"
built = "build/eco2/smem64/views/smem64.pins"

[[rebuilt]]
committed = "views/smem64/smem64_*.lib"
built = "build/eco2/smem64/views/smem64_*.lib"
