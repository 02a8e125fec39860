# START
set eco_start 7_eco                  ;# final database of release 1.1

# PLACEMENT
set eco_max_displacement 30          ;# um that legalizing may move a new cell

# REPAIR
# The margins of the specification's sign-off, plus what the sign-off has
# read below the flow's own figures.
set eco1_setup_margin 30             ;# ps
set eco1_hold_margin 12              ;# ps

# CLOCK LEAVES
set eco_leaf_pattern {clknet_leaf_*_clk}   ;# leaves of the free core tree
set eco_leaf_reach 60.0              ;# um from the patch to a leaf's driver
set eco_leaf_buffer BUFx4f_ASAP7_75t_L
set eco_leaf_sinks 24                ;# registers on one new leaf
