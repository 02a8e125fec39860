# PLACEMENT
set eco_max_displacement 30          ;# um that legalizing may move a new cell

# REPAIR
# The margins of the specification's sign-off, plus what the sign-off has
# read below the flow's own figures.
set eco2_setup_margin 30             ;# ps
set eco2_hold_margin 12              ;# ps
