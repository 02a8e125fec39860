# DERIVATIVE SMEM64
# The function of release 1.2 with 64 KB: sixteen SRAMs, two a bank, picked by
# row bit 11. Its sources are the frozen RTL and bench with the patches of
# 1.2, then the derivative's own patches, copied into its build folder. It has
# its own outline, pins, constraints, settings, layout and sign-off.
SMEM64_NAME = smem64
SMEM64_FOLDER = smem64
SMEM64_BUILD ?= $(BUILD)/smem64
SMEM64_SRC = $(SMEM64_BUILD)/src
SMEM64_PATCHES = $(wildcard $(SMEM64_FOLDER)/rtl.patch $(SMEM64_FOLDER)/tb.patch)
SMEM64_RTL_FILES = $(addprefix $(SMEM64_SRC)/,$(RTL_FILES))
SMEM64_BENCH_FILES = $(addprefix $(SMEM64_SRC)/,$(BENCH_FILES))
SMEM64_SDC = constraints/smem64_func.sdc
SMEM64_SYNTH_DIR = $(SMEM64_BUILD)/synth
SMEM64_PNR_DIR = $(SMEM64_BUILD)/pnr
SMEM64_QUEUE_DEPTH ?= 3

# PATCHED SOURCES
$(SMEM64_SRC)/inputs.sha256: always-check
	$(call hash_inputs,$(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(SMEM64_PATCHES))

$(SMEM64_SRC)/patched: $(SMEM64_SRC)/inputs.sha256
	rm -rf $(SMEM64_SRC)/rtl $(SMEM64_SRC)/tb
	cp -r rtl tb $(SMEM64_SRC)/
	cd $(SMEM64_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH)
	cd $(SMEM64_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_TB_PATCH)
	for patch in $(SMEM64_PATCHES); do (cd $(SMEM64_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	@touch $@

smem64-sources: $(SMEM64_SRC)/patched

# SYNTHESIS AND LAYOUT
# The block's synthesis script and flow, with the derivative's top,
# constraints and settings. GRADE names the folder whose settings every
# stage reads after the block's.
smem64_make = $(MAKE) --no-print-directory GRADE=$(SMEM64_FOLDER) DESIGN_TOP=$(SMEM64_NAME) QUEUE_DEPTH=$(SMEM64_QUEUE_DEPTH) \
    SYNTH_DIR=$(SMEM64_SYNTH_DIR) RTL_FILES="$(SMEM64_RTL_FILES)" SYNTH_SDC=$(SMEM64_SDC) FUNC_SDC=$(SMEM64_SDC) \
    PNR_DIR=$(SMEM64_PNR_DIR) EQ_DIR=$(SMEM64_BUILD)/eq CTS_ARGS="$(SMEM64_CTS_ARGS)"

smem64-synth: $(SMEM64_SRC)/patched
	@$(smem64_make) synth

smem64-%: $(SMEM64_SRC)/patched $(TECH_DIR)/asap7_7m.lef
	@$(smem64_make) $*

# FINAL DEF
# The flow keeps rebuilding the derivative's closure layout byte for byte.
SMEM64_FINAL_SHA256 = 8d9fca792784b6cc9431ddf36bce1b54e3a4c940e40f0f9d82140bf10924c973

smem64-final: smem64-eco
	@echo "$(SMEM64_FINAL_SHA256)  $(SMEM64_PNR_DIR)/7_eco.def" | sha256sum --check --quiet \
	    || { echo "smem64-final: $(SMEM64_PNR_DIR)/7_eco.def is not the derivative's closure layout"; exit 1; }
	@echo "smem64-final: $(SMEM64_PNR_DIR)/7_eco.def is the derivative's closure layout"

.PHONY: smem64-sources smem64-synth smem64-final

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# The check benches take the derivative's top and row width, and the clock
# check its SRAM lead at TT (75 ps at SS and about 49 ps at FF in the plan).
SMEM64_CHECK_DEFINES = SMEM_TOP=smem64 SMEM_ROW_BITS=96
smem64_checks_make = $(smem64_make) CHECKS_DIR=$(SMEM64_BUILD)/checks FEEDS_CONFIG=signoff/$(SMEM64_NAME).toml \
    CLOCK_SRAM_LEAD=55 CLOCK_SRAM_LEAD_TOLERANCE=15 CHECKS_SIM_DEFINES="$(SMEM64_CHECK_DEFINES)"

smem64-check-own: smem64-eco
	@$(smem64_checks_make) check-own

smem64-check-own-bad: smem64-eco
	@$(smem64_checks_make) check-own-bad

.PHONY: smem64-check-own smem64-check-own-bad

# CUTS THROUGH THE BANDS
# Vertical cuts across the middle band and the two return bands on the global
# route's guides, with the gcell edges over capacity in each band. The
# placement's table covers the SRAM rows only.
SMEM64_BAND_CUT = $(SMEM64_BUILD)/band_cut.txt
smem64_band_cut = GRADE=$(SMEM64_FOLDER) BAND_CUT_CONGESTION=$(SMEM64_PNR_DIR)/5_route_congestion.rpt $(PNR_RUN) flow/band_cut.tcl

smem64-band-cut: PNR_THREADS = 4
smem64-band-cut: smem64-route
	@BAND_CUT_DB=$(SMEM64_PNR_DIR)/5_route_global.odb BAND_CUT_REPORT=$(SMEM64_BAND_CUT) $(smem64_band_cut) \
	    > $(SMEM64_BUILD)/band_cut.log 2>&1 || { tail -20 $(SMEM64_BUILD)/band_cut.log; exit 1; }
	@cat $(SMEM64_BAND_CUT)

# A missing database, one without global routes and settings whose SRAM is not
# in the layout must each stop the report with its own message.
smem64-band-cut-bad: PNR_THREADS = 4
smem64-band-cut-bad: smem64-route
	@mkdir -p $(SMEM64_BUILD)/bad
	@for case in "$(SMEM64_PNR_DIR)/missing.odb:$(SMEM64_FOLDER):cannot read" \
	        "$(SMEM64_PNR_DIR)/2_pdn.odb:$(SMEM64_FOLDER):no global route guides" \
	        "$(SMEM64_PNR_DIR)/5_route_global.odb:tests/cases/band_cut_no_sram:no fakeram_missing"; do \
	    database=$${case%%:*}; rest=$${case#*:}; folder=$${rest%%:*}; message=$${rest#*:}; \
	    if GRADE=$$folder BAND_CUT_DB=$$database BAND_CUT_REPORT=$(SMEM64_BUILD)/bad/band_cut.txt \
	            $(PNR_RUN) flow/band_cut.tcl > $(SMEM64_BUILD)/bad/band_cut.log 2>&1; then \
	        echo "band cut: passed on $$database with $$folder, but must fail"; exit 1; \
	    fi; \
	    grep -q "band cut: $$message" $(SMEM64_BUILD)/bad/band_cut.log \
	        || { tail -5 $(SMEM64_BUILD)/bad/band_cut.log; echo "band cut: $$database did not stop with \"$$message\""; exit 1; }; \
	    echo "band cut: $$(basename $$database) with $$folder stopped on \"$$message\", as it must"; \
	done

.PHONY: smem64-band-cut smem64-band-cut-bad

# HAND-OFF VIEWS
# The derivative has an abstract and pin order of its own, committed with its
# timing models in views/smem64. The top may place it in any of the four
# orientations, so the top-fit check routes to its pins in each.
SMEM64_VIEWS_DIR = $(SMEM64_BUILD)/views
smem64_views_make = $(smem64_make) VIEWS_SOURCE=$(SMEM64_PNR_DIR) VIEWS_DIR=$(SMEM64_VIEWS_DIR) \
    VIEWS_COMMITTED=views/smem64 VIEWS_MODEL_SDC=constraints/smem64_views.sdc VIEWS_SDC_func=$(SMEM64_SDC) \
    VIEWS_SDC_shift=constraints/smem64_shift.sdc CHECKS_DIR=$(SMEM64_BUILD)/checks

smem64-views: smem64-eco
	@$(smem64_views_make) views

smem64-views-update: smem64-views
	@$(smem64_views_make) views-update

smem64-check-top: smem64-views
	@$(smem64_views_make) check-top TOP_FIT_ORIENTS="R0 MX MY R180" TOP_FIT_ROUTE=detailed

smem64-check-top-bad: smem64-views
	@$(smem64_views_make) check-top-bad TOP_FIT_ORIENTS="R0 MX MY R180" TOP_FIT_ROUTE=detailed

.PHONY: smem64-views smem64-views-update smem64-check-top smem64-check-top-bad

# SIGN-OFF
# Time and peak memory go to the derivative's build folder.
SMEM64_SIGNOFF_JOBS ?= 5

smem64-signoff: smem64-views smem64-sources
	@/usr/bin/time -v -o $(SMEM64_BUILD)/signoff.time signoff run signoff/$(SMEM64_NAME).toml -j $(SMEM64_SIGNOFF_JOBS) \
	    $(SIGNOFF_ARGS) > $(SMEM64_BUILD)/signoff.log 2>&1; status=$$?; \
	tail -3 $(SMEM64_BUILD)/signoff.log; exit $$status

.PHONY: smem64-signoff

# PICTURE OF THE ROUTED DERIVATIVE
SMEM64_IMAGE = doc/images/smem64_routed.png

smem64-picture: smem64-eco
	@mkdir -p $(dir $(SMEM64_IMAGE))
	QT_QPA_PLATFORM=offscreen DEF=$(SMEM64_PNR_DIR)/7_eco.def IMAGE=$(SMEM64_IMAGE) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(SMEM64_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(SMEM64_BUILD)/picture.log; exit 1; }
	convert $(SMEM64_IMAGE) -resize 480x -colors 32 $(basename $(SMEM64_IMAGE))_small.png

.PHONY: smem64-picture
