# SPEED GRADE 1200
# The block of release 1.2 closed at 833 ps as a layout of its own, on the
# outline and pins of 1.1. Its sources are the frozen RTL and bench with the
# patches of 1.2, then the grade's own patches where present.
GRADE_NAME = smem_1200
GRADE_FOLDER = grade
GRADE_BUILD ?= $(BUILD)/g1200
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES = $(wildcard $(GRADE_FOLDER)/rtl.patch $(GRADE_FOLDER)/tb.patch)
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_SDC = constraints/smem_1200_func.sdc
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_PNR_DIR = $(GRADE_BUILD)/pnr

# PATCHED SOURCES
$(GRADE_SRC)/inputs.sha256: always-check
	$(call hash_inputs,$(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(GRADE_PATCHES))

$(GRADE_SRC)/patched: $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH)
	cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_TB_PATCH)
	for patch in $(GRADE_PATCHES); do (cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	@touch $@

grade-sources: $(GRADE_SRC)/patched

# SYNTHESIS AND LAYOUT
# The block's synthesis script and flow, with the grade's constraints and
# settings.
grade_make = $(MAKE) --no-print-directory GRADE=$(GRADE_FOLDER) SYNTH_DIR=$(GRADE_SYNTH_DIR) CTS_ARGS="$(GRADE_CTS_ARGS)" \
    RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC) FUNC_SDC=$(GRADE_SDC) PNR_DIR=$(GRADE_PNR_DIR)

grade-synth: $(GRADE_SRC)/patched
	@$(grade_make) synth

grade-%: $(GRADE_SRC)/patched $(TECH_DIR)/asap7_7m.lef
	@$(grade_make) $*

# FINAL DEF
# The flow keeps rebuilding the released layout of the grade byte for byte.
GRADE_FINAL_SHA256 = c49859327e1627866c3ce6b2917ddc24df3cd32994cdb13bc3acf015bce950ad

grade-final: grade-eco
	@echo "$(GRADE_FINAL_SHA256)  $(GRADE_PNR_DIR)/7_eco.def" | sha256sum --check --quiet \
	    || { echo "grade-final: $(GRADE_PNR_DIR)/7_eco.def is not the final DEF of release 1.3"; exit 1; }
	@echo "grade-final: $(GRADE_PNR_DIR)/7_eco.def is the final DEF of release 1.3"

.PHONY: grade-sources grade-synth grade-final

# HAND-OFF VIEWS OF THE GRADE
# The abstract and pin order must equal those of 1.1. The timing models are
# committed in views/g1200.
GRADE_VIEWS_DIR = $(GRADE_BUILD)/views
grade_views_make = $(grade_make) VIEWS_SOURCE=$(GRADE_PNR_DIR) VIEWS_DIR=$(GRADE_VIEWS_DIR) \
    VIEWS_COMMITTED=views/g1200 VIEWS_MODEL_SDC=constraints/smem_1200_views.sdc VIEWS_SDC_func=$(GRADE_SDC) \
    VIEWS_SDC_shift=constraints/smem_1200_shift.sdc

grade-views: grade-eco
	@$(grade_views_make) views

grade-views-update: grade-views
	@$(grade_views_make) views-update VIEWS_KEPT="$(foreach corner,$(VIEWS_CORNERS),smem_$(corner).lib)"

# A plain make views also builds the views of 1.2 and of the grade.
ifeq ($(MAKELEVEL),0)
views: eco-views grade-views
endif

.PHONY: grade-views grade-views-update

# OWN CHECKS ON THE GRADE'S LAYOUT
grade_checks_make = $(grade_make) CHECKS_DIR=$(GRADE_BUILD)/checks FEEDS_CONFIG=signoff/$(GRADE_NAME).toml

grade-check-own: grade-eco
	@status=0; \
	$(grade_checks_make) check-own || status=1; \
	$(MAKE) --no-print-directory eco-check-counters ECO_COUNTERS_DIR=$(GRADE_BUILD)/checks/counters \
	    ECO_COUNTERS_RTL=$(GRADE_SRC)/rtl/smem_regs.sv || status=1; \
	exit $$status

grade-check-own-bad: grade-eco
	@$(grade_checks_make) check-own-bad

.PHONY: grade-check-own grade-check-own-bad

# LOCK-STEP AGAINST 1.2
-include grade/lockstep.mk

# PICTURE OF THE ROUTED GRADE
GRADE_IMAGE = doc/images/g1200_routed.png

grade-picture: grade-eco
	@mkdir -p $(dir $(GRADE_IMAGE))
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_PNR_DIR)/7_eco.def IMAGE=$(GRADE_IMAGE) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(GRADE_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/picture.log; exit 1; }
	convert $(GRADE_IMAGE) -resize 480x -colors 32 $(basename $(GRADE_IMAGE))_small.png

.PHONY: grade-picture
