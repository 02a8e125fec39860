include = ["signoff/smem64.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem64.json"
patience = 8

[files]
synth = "build/smem64/synth/smem64.v"
def = "build/smem64/pnr/7_eco.def"
gds = "build/smem64/pnr/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem64_shift.sdc"]

# HAND-OFF VIEWS
# The derivative's own abstract, pin order and timing models (make
# smem64-views, then make smem64-views-update).
[[rebuilt]]
committed = "views/smem64/smem64.lef"
built = "build/smem64/views/smem64.lef"

[[rebuilt]]
committed = "views/smem64/smem64.pins"
built = "build/smem64/views/smem64.pins"

[[rebuilt]]
committed = "views/smem64/smem64_*.lib"
built = "build/smem64/views/smem64_*.lib"
