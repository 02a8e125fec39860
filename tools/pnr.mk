# PLACE AND ROUTE
# Runs one flow script in a fresh session, with the thread count pinned.
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
