# CLOCK TREE
# The SRAM inputs come from bank registers a few micrometres away, so a lead
# of 70 ps at SS (about 45 ps at FF) covers the macro's 50 ps of hold.
set sram_clock_lead 70
