include = ["signoff/smem.limits.toml", "signoff/smem_block.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/synth/smem.v"
def = "build/pnr/7_eco.def"
gds = "build/pnr/7_eco.gds"

# HAND-OFF VIEWS
# make views builds them from the final layout, and make views-update copies
# them to views/.
[[rebuilt]]
committed = "views/smem.lef"
built = "build/views/smem.lef"

[[rebuilt]]
committed = "views/smem.pins"
built = "build/views/smem.pins"

[[rebuilt]]
committed = "views/smem_*.lib"
built = "build/views/smem_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]
