include = ["signoff/smem_1200.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem_1200.json"
patience = 6

[files]
synth = "build/g1200/synth/smem.v"
def = "build/g1200/pnr/7_eco.def"
gds = "build/g1200/pnr/7_eco.gds"

# HAND-OFF VIEWS
# The grade stands in the slot of 1.1 and 1.2, so its abstract and pin order
# must equal theirs. Its timing models are its own (make grade-views, then
# make grade-views-update).
[[rebuilt]]
committed = "views/smem.lef"
built = "build/g1200/views/smem.lef"

[[rebuilt]]
committed = "views/smem.pins"
built = "build/g1200/views/smem.pins"

[[rebuilt]]
committed = "views/g1200/smem_*.lib"
built = "build/g1200/views/smem_*.lib"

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
# Scan shifts at 10 ns as in the block, and the crossings keep the grade's
# bound of one core period in both modes.
[[mode]]
name = "func"
sdc = ["constraints/smem_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_1200_shift.sdc"]
