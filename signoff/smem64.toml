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
