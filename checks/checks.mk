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

# SCAN CHAIN LISTS
# Placement writes the chain list of its own stage, and the tree step the one
# that every later stage keeps. A check pairs each layout with its stage's list.
stage_chains = $(if $(filter 3_place,$(basename $(notdir $(1)))),$(dir $(1))3_place_scan_chains.txt,$(dir $(1))scan_chains.txt)
FLOORPLAN_CHAINS ?= $(PNR_DIR)/3_place_scan_chains.txt

# SCAN SHIFT
# Every chain of the stitched netlist shifts a known pattern with scan_en high.
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_CHAINS ?= $(call stage_chains,$(CHECK_DEF))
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
	sed -f tests/cases/reset_return_valid.sed $(filter %/smem_return.sv,$(RTL_FILES)) > $(CHECKS_DIR)/bad/smem_return.sv
	$(call expect_failure,check-reset,RESET_DIR=$(CHECKS_DIR)/bad/reset \
	    RESET_RTL="$(patsubst %/smem_return.sv,$(CHECKS_DIR)/bad/smem_return.sv,$(RTL_FILES))")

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

# FLOORPLAN CHECK BY ITEM
# Each case edits the placed design or its chain list, and the floorplan
# check must then fail on the item that the case is named after. The cases of
# a block that the top may mirror run when its settings ask for that.
FLOORPLAN_CASES_DIR ?= $(CHECKS_DIR)/bad/floorplan
FLOORPLAN_SETTINGS ?= flow/settings.tcl
FLOORPLAN_DEF_CASES ?= sram_orientation sram_row sram_row_ends
FLOORPLAN_MIRROR_CASES ?= pin_sides pins_over_keepout die_tracks mirror_pins
FLOORPLAN_CHAIN_CASES ?= chain_wiring
floorplan_case_run = DEF=$(2) FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def SETTINGS=$(FLOORPLAN_SETTINGS) CHAINS=$(3) \
    openroad -no_init -no_splash -exit checks/check_floorplan.tcl > $(FLOORPLAN_CASES_DIR)/$(1).log 2>&1

# $(1) item, $(2) input, $(3) edited copy
floorplan_case_edit = \
    if [ -f tests/cases/floorplan_$(1).sed ]; then sed -f tests/cases/floorplan_$(1).sed $(2) > $(3); \
    else awk -f tests/cases/floorplan_$(1).awk $(2) > $(3); fi

check-floorplan-cases: $(PNR_DIR)/3_place.odb
	@mkdir -p $(FLOORPLAN_CASES_DIR)
	@mirrored=$$(echo 'source $(FLOORPLAN_SETTINGS); puts [info exists die_track_pitch]' | tclsh); \
	cases="$(FLOORPLAN_DEF_CASES)"; [ "$$mirrored" = 1 ] && cases="$$cases $(FLOORPLAN_MIRROR_CASES)"; \
	missed=0; \
	for item in $$cases $(FLOORPLAN_CHAIN_CASES); do \
	    def=$(PNR_DIR)/3_place.def; chains=$(FLOORPLAN_CHAINS); \
	    case " $(FLOORPLAN_CHAIN_CASES) " in \
	        *" $$item "*) $(call floorplan_case_edit,$$item,$(FLOORPLAN_CHAINS),$(FLOORPLAN_CASES_DIR)/$$item.txt); \
	            chains=$(FLOORPLAN_CASES_DIR)/$$item.txt; edited=$$chains; original=$(FLOORPLAN_CHAINS) ;; \
	        *) $(call floorplan_case_edit,$$item,$(PNR_DIR)/3_place.def,$(FLOORPLAN_CASES_DIR)/$$item.def); \
	            def=$(FLOORPLAN_CASES_DIR)/$$item.def; edited=$$def; original=$(PNR_DIR)/3_place.def ;; \
	    esac; \
	    if cmp -s $$edited $$original; then echo "check-floorplan-cases: $$item: the case changed nothing"; missed=$$((missed + 1)); continue; fi; \
	    $(call floorplan_case_run,$$item,$$def,$$chains); \
	    if grep -q "^FAIL [a-z_]*: could not run\|^FAIL inputs\|^FAIL placed_design" $(FLOORPLAN_CASES_DIR)/$$item.log; then \
	        echo "check-floorplan-cases: $$item: the check did not run"; missed=$$((missed + 1)); \
	    elif grep "^FAIL $$item:" $(FLOORPLAN_CASES_DIR)/$$item.log; then \
	        echo "check-floorplan-cases: $$item: failed on the bad input, as it must"; \
	    else \
	        echo "check-floorplan-cases: $$item: passed on the bad input, but must fail"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "check-floorplan-cases: $$missed bad cases not caught"; \
	[ $$missed -eq 0 ]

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

.PHONY: check-floorplan-cases check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad check-clock check-clock-bad \
    check-vt check-vt-bad check-grid-tracks check-upper-layers check-grid check-grid-bad check-feeds \
    check-feeds-bad check-own check-own-bad
