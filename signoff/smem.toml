include = "signoff/smem.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/smem.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
