# CLOCK TREE
# The SRAM gates stand at their macros on a branch of their own from the
# clock port, whose lead a chain of buffers at its root sets. With the 5% OCV
# on the unshared latency, the SRAM inputs need about 37 ps of lead at FF for
# the macro's 50 ps of hold. The lead at FF is about 0.65 of that at SS and
# at TT about 0.8, so the aim is 75 ps at SS on the extracted layout, which
# the ECO stage tunes by whole stages of the chain. The tree step's estimate
# read 13 to 20 ps less than extraction (runs K9 and K10), so it aims 15 ps
# short.
set sram_clock_branch 1
set sram_clock_lead 75
set sram_lead_extraction_gain 15.0
