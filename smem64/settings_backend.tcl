# CLOCK TREE
# The SRAM inputs come from bank registers a few micrometres away, so a lead
# of 70 ps at SS (about 45 ps at FF) covers the macro's 50 ps of hold. The
# taps that the tree offers came out 5 to 20 ps short of the aim (run K4,
# 49.9 to 65.3 ps at SS for an aim of 70), so the aim is 80.
set sram_clock_lead 80
