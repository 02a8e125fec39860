# PROJECT CHECKS
include tools/checks_sim.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
# The checks read the latest database that the flow has written, unless given another.
CHECK_STAGES ?= 7_eco 6_final 5_route 4_cts 3_place
latest_stage = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(PNR_DIR)/$(stage).$(1))))
CHECK_DEF ?= $(call latest_stage,def)
# The netlist of the same stage, or one written from CHECK_DEF when the flow wrote none
CHECK_NETLIST ?= $(wildcard $(basename $(CHECK_DEF)).v)
CHECK_SRAM_MODEL ?= tb/fakeram_256x128.sv
KIT_MODELS ?= $(ASAP7_PLATFORM)/verilog/stdcell
KIT_LAYER_MAP ?= $(ASAP7_PLATFORM)/KLayout/asap7.lyt
# With the klayout module
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
# Each check ends with one line, CHECK NAME PASS|FAIL and its figure, and fails when it
# cannot run.
run_check = checks/run_check.sh
checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(1) folder that receives netlist.v
netlist_into = $(if $(CHECK_NETLIST),cp $(CHECK_NETLIST) $(1)/netlist.v,DEF=$(CHECK_DEF) NETLIST=$(1)/netlist.v $(CHECK_OPENROAD) checks/write_netlist.tcl)

# $(1) target, $(2) variables that give it the bad input. The check must run and fail.
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@$(checks_make) $(1) $(2) > $(CHECKS_DIR)/bad/$(1).txt 2>&1; status=$$?; \
	grep -v '^make' $(CHECKS_DIR)/bad/$(1).txt; \
	if [ $$status -eq 0 ]; then echo "$(1): passed on a bad input, but must fail"; exit 1; fi; \
	if grep -q '^CHECK [a-z_]* FAIL \(could not run\|status\)' $(CHECKS_DIR)/bad/$(1).txt; then \
	    echo "$(1): did not run on the bad input"; exit 1; \
	fi; \
	echo "$(1): failed on the bad input, as it must"
endef

# SCAN SHIFT
# Every chain of the stitched netlist shifts a known pattern with scan_en high.
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
# A sed script applied to the netlist before the run, for the bad case
SCAN_EDIT ?=

check-scan:
	@mkdir -p $(SCAN_DIR)
	@$(run_check) scan $(SCAN_DIR)/scan.log " \
	    $(call netlist_into,$(SCAN_DIR)) && \
	    $(if $(SCAN_EDIT),sed -z -i -f $(SCAN_EDIT) $(SCAN_DIR)/netlist.v &&) \
	    NETLIST=$(SCAN_DIR)/netlist.v CHAINS=$(SCAN_CHAINS) MODELS=$(KIT_MODELS) OUT_DIR=$(SCAN_DIR) \
	        tclsh checks/cell_models.tcl && \
	    $(call checks_gate_sim,scan_shift_tb,$(SCAN_DIR),-I $(SCAN_DIR) $(SCAN_DIR)/cells.v \
	        $(CHECK_SRAM_MODEL) $(SCAN_DIR)/netlist.v checks/scan_shift_tb.sv)"

check-scan-bad:
	$(call expect_failure,check-scan,SCAN_DIR=$(CHECKS_DIR)/bad/scan SCAN_EDIT=tests/cases/scan_swapped_si.sed)

# RESET
# From all X, both resets with the inputs idle, then no control output may be unknown.
RESET_DIR ?= $(CHECKS_DIR)/reset
RESET_RTL ?= $(RTL_FILES)

check-reset:
	@mkdir -p $(RESET_DIR)
	@$(run_check) reset $(RESET_DIR)/reset.log \
	    "$(call checks_sim,reset_tb,$(RESET_DIR),$(SIM_MODELS) $(CHECK_SRAM_MODEL) $(RESET_RTL) checks/reset_tb.sv)"

check-reset-netlist:
	@mkdir -p $(RESET_DIR)/netlist
	@$(run_check) reset_netlist $(RESET_DIR)/netlist/reset.log " \
	    $(call netlist_into,$(RESET_DIR)/netlist) && \
	    NETLIST=$(RESET_DIR)/netlist/netlist.v MODELS=$(KIT_MODELS) OUT_DIR=$(RESET_DIR)/netlist \
	        tclsh checks/cell_models.tcl && \
	    $(call checks_gate_sim,reset_tb,$(RESET_DIR)/netlist,$(RESET_DIR)/netlist/cells.v \
	        $(CHECK_SRAM_MODEL) $(RESET_DIR)/netlist/netlist.v checks/reset_tb.sv +check=reset_netlist)"

check-reset-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/reset_return_valid.sed rtl/smem_return.sv > $(CHECKS_DIR)/bad/smem_return.sv
	$(call expect_failure,check-reset,RESET_DIR=$(CHECKS_DIR)/bad/reset \
	    RESET_RTL="$(patsubst rtl/smem_return.sv,$(CHECKS_DIR)/bad/smem_return.sv,$(RTL_FILES))")

# CLOCK TREE
# Utilization, and skew and insertion delay by group at each corner. The limits are judged
# at TT: slew at register clock pins (ps), and the SRAM clock pins' lead over the mean
# register arrival that the plan sets (ps).
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_DEF ?= $(CHECK_DEF)
# Parasitics of the same stage, else extracted or estimated from the DEF
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DEF)).spef)
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_CORNERS ?= SS FF
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SRAM_LEAD ?= 50
CLOCK_SRAM_LEAD_TOLERANCE ?= 25
clock_run = DEF=$(CLOCK_DEF) SDC=$(CLOCK_SDC) SPEF=$(CLOCK_SPEF) SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
    SRAM_LEAD=$(CLOCK_SRAM_LEAD) SRAM_LEAD_TOLERANCE=$(CLOCK_SRAM_LEAD_TOLERANCE) \
    $(CHECK_OPENROAD) checks/clock_tree.tcl

check-clock:
	@mkdir -p $(CLOCK_DIR)
	@$(run_check) clock $(CLOCK_DIR)/clock.log \
	    "$(foreach corner,$(CLOCK_CORNERS),CORNER=$(corner) $(clock_run) && ) CORNER=TT JUDGE=1 $(clock_run)"

check-clock-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/clock_weak_buffers.sed $(CLOCK_DEF) > $(CHECKS_DIR)/bad/clock.def
	$(call expect_failure,check-clock,CLOCK_DIR=$(CHECKS_DIR)/bad/clock CLOCK_DEF=$(CHECKS_DIR)/bad/clock.def CLOCK_CORNERS=)

# THRESHOLD VOLTAGES
# The specification's limit on the SLVT share of cells
VT_DEF ?= $(CHECK_DEF)
VT_SLVT_LIMIT ?= 0.35

check-vt:
	@$(run_check) vt $(CHECKS_DIR)/vt.log "DEF=$(VT_DEF) SLVT_LIMIT=$(VT_SLVT_LIMIT) tclsh checks/vt_share.tcl"

check-vt-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/vt_all_slvt.sed $(VT_DEF) > $(CHECKS_DIR)/bad/vt.def
	$(call expect_failure,check-vt,VT_DEF=$(CHECKS_DIR)/bad/vt.def)

# POWER GRID AND TOP LAYERS
# The specification's limits on the grid's share of M6 and M7 tracks, and no shape above M7
GRID_DEF ?= $(CHECK_DEF)
GRID_GDS ?= $(or $(call latest_stage,gds),$(PNR_DIR)/6_final.gds)
GRID_M6_LIMIT ?= 0.15
GRID_M7_LIMIT ?= 0.40

check-grid-tracks:
	@$(run_check) grid_tracks $(CHECKS_DIR)/grid_tracks.log \
	    "DEF=$(GRID_DEF) M6_LIMIT=$(GRID_M6_LIMIT) M7_LIMIT=$(GRID_M7_LIMIT) $(CHECK_OPENROAD) checks/grid_tracks.tcl"

check-upper-layers:
	@$(run_check) upper_layers $(CHECKS_DIR)/upper_layers.log \
	    "GDS=$(GRID_GDS) LYT=$(KIT_LAYER_MAP) $(CHECK_PYTHON) checks/upper_layers.py"

check-grid:
	@status=0; \
	$(checks_make) check-grid-tracks || status=1; \
	$(checks_make) check-upper-layers || status=1; \
	exit $$status

check-grid-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/grid_wide_m7.sed $(GRID_DEF) > $(CHECKS_DIR)/bad/grid.def
	$(call expect_failure,check-grid-tracks,GRID_DEF=$(CHECKS_DIR)/bad/grid.def)
	$(call expect_failure,check-upper-layers,GRID_GDS=tests/cases/upper_layers_m8.txt)

# FEED POINTS
# The specification's largest spacing of the M7 feed points of each rail (um)
FEEDS_DEF ?= $(CHECK_DEF)
FEEDS_CONFIG ?= signoff/smem.toml
FEEDS_SPACING_LIMIT ?= 40

check-feeds:
	@$(run_check) feeds $(CHECKS_DIR)/feeds.log \
	    "DEF=$(FEEDS_DEF) SIGNOFF_CONFIG=$(FEEDS_CONFIG) SPACING_LIMIT=$(FEEDS_SPACING_LIMIT) \
	        $(CHECK_OPENROAD) checks/feed_spacing.tcl"

check-feeds-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f tests/cases/feeds_one_spot.sed $(FEEDS_DEF) > $(CHECKS_DIR)/bad/feeds.def
	$(call expect_failure,check-feeds,FEEDS_DEF=$(CHECKS_DIR)/bad/feeds.def)

# ALL
CHECKS_OWN = check-scan check-reset check-reset-netlist check-clock check-vt check-grid check-feeds

check-own:
	@failed=0; \
	for target in $(CHECKS_OWN); do $(checks_make) $$target || failed=$$((failed + 1)); done; \
	echo "check-own: $$failed of $(words $(CHECKS_OWN)) targets failed"; \
	[ $$failed -eq 0 ]

check-own-bad:
	@failed=0; \
	for target in $(addsuffix -bad,check-scan check-reset check-clock check-vt check-grid check-feeds); do \
	    $(checks_make) $$target || failed=$$((failed + 1)); \
	done; \
	echo "check-own-bad: $$failed bad cases not caught"; \
	[ $$failed -eq 0 ]

.PHONY: check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad check-clock check-clock-bad \
    check-vt check-vt-bad check-grid-tracks check-upper-layers check-grid check-grid-bad check-feeds \
    check-feeds-bad check-own check-own-bad
