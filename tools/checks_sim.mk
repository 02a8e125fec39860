# SIMULATION OF THE PROJECT CHECKS
# $(1) top, $(2) work folder, $(3) files and options
CHECKS_SIM_THREADS ?= 4
# Macros for the check benches, as NAME=VALUE
CHECKS_SIM_DEFINES ?=
checks_sim = $(SIM) sim --top $(1) --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(CHECKS_SIM_THREADS) \
    --cache $(2)/cache $(addprefix -D ,$(CHECKS_SIM_DEFINES)) $(3)

# Netlists run in four states from X, without the cells' timing.
checks_gate_sim = $(call checks_sim,$(1),$(2),-nospecify $(3))
