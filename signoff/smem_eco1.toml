include = ["signoff/smem_eco1.limits.toml", "signoff/smem_block.toml"]
design = "designs/smem_eco1.json"
patience = 6

[files]
synth = "build/eco1/synth/smem.v"
def = "build/eco1/pnr/8_eco1.def"
gds = "build/eco1/pnr/8_eco1.gds"

# HAND-OFF VIEWS
# The abstract and pin order of 1.1 stand for 1.2 unchanged. The timing models
# are those of the ECO layout (make eco-views, then make eco-views-update).
[[rebuilt]]
committed = "views/smem.lef"
built = "build/eco1/views/smem.lef"

[[rebuilt]]
committed = "views/smem.pins"
built = "build/eco1/views/smem.pins"

[[rebuilt]]
committed = "views/eco1/smem_*.lib"
built = "build/eco1/views/smem_*.lib"

# FROZEN LAYOUT OF RELEASE 1.1
# The ECO starts from the final DEF of 1.1, rebuilt by make from the frozen
# flow. Filler cells are taken out around the new cells and placed again.
# The cells listed under except are the gates of 1.1 that drive nothing once
# the patch is in and are removed with it. The list is the one that
# eco/derive_patch.py writes at the end of build/eco1/patch/report.txt.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the next-state cones of the changed registers are replaced by those of the new netlist, and the gates that fed only the old cones are swept"
except = [
    "_054079_", "_054081_", "_054082_", "_054083_", "_054084_", "_054085_",
    "_054088_", "_054089_", "_054090_", "_054092_", "_054093_", "_054095_",
    "_054096_", "_054099_", "_054100_", "_054102_", "_054103_", "_054104_",
    "_054105_", "_054106_", "_054107_", "_054108_", "_054109_", "_054111_",
    "_054112_", "_054113_", "_054114_", "_054115_", "_054116_", "_054117_",
    "_054118_", "_054120_", "_054121_", "_054123_", "_054124_", "_054126_",
    "_054127_", "_054129_", "_054130_", "_054132_", "_054133_", "_054135_",
    "_054136_", "_054138_", "_054139_", "_054141_", "_054142_", "_054144_",
    "_054145_", "_054147_", "_054148_", "_054150_", "_054151_", "_054154_",
    "_054155_", "_054156_", "_054157_", "_054158_", "_054159_", "_054161_",
    "_054162_", "_054164_", "_054165_", "_054166_", "_054167_", "_054168_",
    "_054170_", "_054171_", "_054172_", "_054173_", "_054174_", "_054177_",
    "_054178_", "_054179_", "_054180_", "_054181_", "_054183_", "_054184_",
    "_054194_", "_054195_", "_054200_", "_054201_", "_054217_", "_054226_",
    "_054227_", "_054228_", "_054229_", "_054234_", "_054236_", "_054239_",
    "_054241_", "_054245_", "_054249_", "_054252_", "_054254_", "_054259_",
    "_054260_", "_054262_", "_054265_", "_054269_", "_054271_", "_054273_",
    "_054274_", "_054275_", "_054280_", "_054281_", "_054282_", "_054284_",
    "_054285_", "_054286_", "_054290_", "_054292_", "_054293_", "_054294_",
    "_054295_", "_054296_", "_054297_", "_054298_", "_054300_", "_054301_",
    "_054302_", "_054306_", "_054309_", "_054310_", "_054313_", "_054316_",
    "_054317_", "_054320_", "_054323_", "_054324_", "_054326_", "_054327_",
    "_054328_", "_054329_", "_054330_", "_054331_", "_054332_", "_054348_",
    "_054350_", "_054351_", "_054353_", "_054356_", "_054359_", "_054363_",
    "_054367_", "_054370_", "_054374_", "_054379_", "_054381_", "_054382_",
    "_054383_", "_054386_", "_054391_", "_054395_", "_054399_", "_054402_",
    "_054407_", "_054414_", "_054418_", "_054420_", "_054426_", "_054429_",
    "_054432_", "_054434_", "_054437_", "_054439_", "_054444_", "_054447_",
    "_054452_", "_054454_", "_054456_", "_054459_", "_054460_", "_054461_",
    "_054462_", "_054463_", "_054465_", "_054466_", "_054467_", "_054468_",
    "_054469_", "_054470_", "_078420_", "_078422_", "_078423_", "_078427_",
    "_078429_", "_078430_", "_078431_", "_078432_", "_078434_", "_078435_",
    "_078436_", "_078438_", "_078445_", "_078454_", "hold32785", "hold32786",
    "hold32789", "hold32790", "hold32793", "rebuffer13340", "rebuffer30663", "rebuffer30664",
    "rebuffer3637", "rebuffer3638", "rebuffer3640", "rebuffer3641", "rebuffer3657", "rebuffer3663",
    "rebuffer3665", "rebuffer4930",
]

# TARGETS OF THE ECO
# Twice the estimate of the plan's ECO section, and no cell of 1.1 moved.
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
sdc = ["constraints/smem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]
